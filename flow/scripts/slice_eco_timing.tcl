# SLICE ECO, TIMING ROUND
# Runs on the ECO's routed and extracted database (eco/6_eco_route, a copy of its first 6_final) after
# slice_eco.tcl has routed the slice again, which moved setup at SS from +1.4 to -4.1 ps. Cells on the failing paths swap from LVT
# to their SLVT twin, which has the same footprint and pins, so no wire changes and the extracted
# parasitics stay valid. (repair_timing stopped here with RSZ-0074: it rebuilds a changed net from a
# global route, which the detailed-routed database does not give it.)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_swap.tcl]

set source_dir $::env(RESULTS_DIR)
read_db $source_dir/6_eco_route.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_eco_route.spef
}
proc eco_figures {} {
  return [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
puts "eco timing before: [eco_figures]"

# Up to 20 rounds: each swaps every LVT cell on the 50 worst setup paths under the margin.
set margin [sta::time_ui_sta 5]
set swapped 0
for { set round 1 } { $round <= 20 } { incr round } {
  if { [sta::worst_slack_cmd max] >= $margin } {
    break
  }
  set candidates [eco_swap::setup_candidates $margin 50]
  set round_swaps 0
  foreach entry [dict values $candidates] {
    set inst [lindex $entry 0]
    set twin [eco_swap::slvt_twin $inst]
    if { $twin eq "NULL" } {
      continue
    }
    $inst swapMaster $twin
    incr round_swaps
  }
  incr swapped $round_swaps
  puts "eco timing round $round: $round_swaps cells to SLVT, [eco_figures]"
  if { $round_swaps == 0 } {
    break
  }
}
puts "eco timing: $swapped cells swapped to SLVT"
puts "eco timing after: [eco_figures]"

file copy -force $source_dir/6_final.sdc $source_dir/6_1_fill.sdc
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
