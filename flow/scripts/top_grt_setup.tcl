# GLOBAL ROUTE ADJUSTMENT
# While the slice's abstract blocked M1 to M6 whole, the top had only M7, which is vertical, over the
# slices, and every horizontal wire had to find room in the 10 um channels: at the platform's 0.25 the
# router did not converge in three rounds of 30 iterations, and at 0.10 it ended at an overflow of 326.
# With the abstract blocking only the slice's own M6 shapes, the overflow before rip-up fell from 47,694
# to 2,324 on the tree database (make chest-grt-probe PROBE_STAGE=4_cts), 628 of it on M7, the only
# vertical layer over a slice. M7 carries 1% of the demand, so it keeps its whole capacity: after 15
# iterations that left 773 (592 on M7), against 695 to 772 in each round at 0.25 on every layer.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0

# CLOCK NETS
# With overflow left on nets that carry the tree's non-default rule, the router starts a new round of
# 30 iterations after relaxing the rule on a few of them: four rounds ran for 70 minutes without
# converging. The tree's nets are routed at the default width and spacing instead, so the stage ends
# after one round and leaves the remaining overflow to the detailed router.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "top_grt_setup: non-default rule taken off $ndr_nets clock nets"

