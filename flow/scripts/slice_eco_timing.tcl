# SLICE ECO, TIMING ROUND
# Runs on the ECO's routed and extracted database (eco/6_eco_route, a copy of its first 6_final) after
# slice_eco.tcl has routed the slice again, which moved setup at SS from +1.4 to -4.1 ps. Cells on the failing paths swap from LVT
# to their SLVT twin, which has the same footprint and pins, so no wire changes and the extracted
# parasitics stay valid. (repair_timing stopped here with RSZ-0074: it rebuilds a changed net from a
# global route, which the detailed-routed database does not give it.)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(RESULTS_DIR)
read_db $source_dir/6_eco_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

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
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
      -slack_max [sta::time_sta_ui $margin]] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if { $inst eq "NULL" } {
        continue
      }
      # The database's names escape the brackets that STA's do not, so the instance is converted.
      set db_inst [sta::sta_to_db_inst $inst]
      if { $db_inst ne "NULL" } {
        dict set candidates [$db_inst getName] $db_inst
      }
    }
  }
  set round_swaps 0
  foreach inst [dict values $candidates] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^(.*)_ASAP7_75t_L$} $master -> base] } {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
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
