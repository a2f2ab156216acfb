# SLICE ECO, TIMING ROUND
# Runs on the ECO's routed and extracted database (eco/6_final) after slice_eco.tcl has routed the
# slice again: repairs setup and hold on the extracted parasitics, legalizes only new and resized
# cells, and routes again only the nets that they touch, on M2 to M5 as before.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(RESULTS_DIR)
read_db $source_dir/6_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
proc report_eco_figures { stage } {
  puts [format "eco timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_eco_figures before

remove_fillers
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set eco_top_layer M5
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$eco_top_layer 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$eco_top_layer
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$eco_top_layer
global_route -start_incremental

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# SETUP AND HOLD
# Routing the slice again moved setup from +1.4 to about -4 ps at SS (the flow's final report); a few
# picoseconds of margin covers the difference between estimated and extracted wires of the new cells.
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose
report_eco_figures repaired

set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco timing: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

proc destroy_wire { net } {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  destroy_wire $net
}
puts "eco timing: [dict size $touched] nets routed again"
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_timing.rpt

# A pin left without an access point (DRT-1231) costs its net's wire, and the route runs again.
set attempts 4
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_timing.rpt \
    -drc_report_iter_step 5 -verbose 1 } message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { $attempt >= $attempts || ![regexp {Pin (\S+) does not have access point} $output -> pin_name] } {
    error $message
  }
  set iterm [$block findITerm $pin_name]
  if { $iterm eq "NULL" } {
    error "slice_eco_timing.tcl: $message on $pin_name, which is not found"
  }
  puts "eco timing: route again without the wire of [[$iterm getNet] getName]"
  destroy_wire [$iterm getNet]
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco_timing.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

file copy -force $source_dir/6_final.sdc $source_dir/6_1_fill.sdc
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
