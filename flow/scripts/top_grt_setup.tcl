# GLOBAL ROUTE ADJUSTMENT
# While the slice's abstract blocked M1 to M6 whole, the top had only M7, which is vertical, over the
# slices, and every horizontal wire had to find room in the 10 um channels: at the platform's 0.25 the
# router did not converge in three rounds of 30 iterations, and at 0.10 it ended at an overflow of 326.
# With the abstract blocking only the slice's own M6 shapes, one pass on the placed database at 0.25
# gave an overflow of 1,837 before rip-up (47,694 before) and 93 after 30 iterations, all of it single
# M7 wires on cells of no capacity under the top's M7 straps over the slices (make chest-grt-probe).
# The platform's 0.25 stands on M2 to M7, and GLOBAL_ROUTE_ARGS leaves that remainder to the
# detailed router.
set_global_routing_layer_adjustment M2-M7 0.25
