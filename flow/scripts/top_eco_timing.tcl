# TOP ECO, TIMING ROUND
# Runs on the hold rounds' result (ECO_INPUT=5_5_eco_hold2 in chest-eco, top_eco_hold.tcl; 5_route where unset) and
# writes 6_1_fill for the final report and GDS in its place; the ECO never writes 5_route, so the
# stage runs again from the same input. The detailed route is not
# touched: cells on the failing setup paths swap from LVT to their SLVT twin, which has the same
# footprint and pins, so every wire stays and the extraction stays valid for the result.
#
# A swap speeds the cell's own arcs, so it can also take hold margin from the paths through it. A
# cell is left alone where any of its pins has less than hold_guard of hold slack, and the round
# stops if the design's hold WNS falls below the one it started with.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_swap.tcl]
source [file join [file dirname [info script]] top_eco_files.tcl]
set eco_input [eco_files::input]
load_design $eco_input.odb $eco_input.sdc
# The same renames as the extraction session's (top_eco_extract.tcl), so that the SPEF's nets match.
source [file join [file dirname [info script]] top_net_names.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The routed database's parasitics, extracted by top_eco_extract.tcl in a session of its own, since
# extraction drops the router's patches from the database that this session writes.
set eco_spef [eco_files::read_stage_spef $eco_input top_eco_timing.tcl]

proc eco_figures {} {
  return [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
puts "top eco timing before: [eco_figures]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The worst hold slack of an instance's pins, in STA units; a pin with no hold check counts as met.
proc hold_slack { inst } {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if { $slack eq "" || $slack eq "INF" } {
      continue
    }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set margin [sta::time_ui_sta 5]
set hold_guard_ps 15
set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]
set swapped 0
set guarded 0
for { set round 1 } { $round <= 30 } { incr round } {
  if { [sta::worst_slack_cmd max] >= $margin } {
    break
  }
  set candidates [eco_swap::setup_candidates $margin 200]
  set round_swaps {}
  foreach entry [dict values $candidates] {
    lassign $entry inst sta_inst
    set master [$inst getMaster]
    set twin [eco_swap::slvt_twin $inst]
    if { $twin eq "NULL" } {
      continue
    }
    set hold [hold_slack $sta_inst]
    if { $hold ne "" && [sta::time_sta_ui $hold] < $hold_guard_ps } {
      incr guarded
      continue
    }
    $inst swapMaster $twin
    lappend round_swaps [list $inst $twin $master]
  }
  # The timer's parasitics of the nets on a swapped cell do not survive the swap in this session: after
  # a first round of 540 swaps it read setup at -2,732.8 ps, and the same database read afresh with
  # the same SPEF gave -87.3 ps. The wires are unchanged, so the SPEF is read again each round.
  read_spef $eco_spef
  if { [sta::worst_slack_cmd min] < $hold_floor } {
    foreach swap $round_swaps {
      lassign $swap inst new old
      $inst swapMaster $old
    }
    read_spef $eco_spef
    puts "top eco timing round $round: [llength $round_swaps] swaps took hold below [format %.1f [sta::time_sta_ui $hold_floor]] ps and were undone"
    break
  }
  incr swapped [llength $round_swaps]
  puts "top eco timing round $round: [llength $round_swaps] cells to SLVT, [eco_figures]"
  if { [llength $round_swaps] == 0 } {
    break
  }
}
puts "top eco timing: $swapped cells swapped to SLVT, $guarded candidates left for hold"

# SLEW
# The drivers of pins over the slew limit swap to SLVT too, under the same hold guard: the global
# route's estimate read the long nets from the hub to the slices short, and sign-off found 53 pins over
# 320 ps at SS (worst 434.8 ps) on a route whose repair had left none over 288 ps. A swap cannot close
# the worst of them; it is the last step on wires that the ECO does not change.
# Adds the cell that drives the pin's net to the dict of drivers (database name to {database instance,
# STA instance}), where there is one.
proc add_net_driver { drivers_name pin } {
  upvar $drivers_name drivers
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set db_inst [sta::sta_to_db_inst [$driver instance]]
    if { $db_inst ne "NULL" } {
      dict set drivers [$db_inst getName] [list $db_inst [$driver instance]]
    }
  }
}

proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if { $pin ne "" } {
      add_net_driver drivers $pin
    }
  }
  return $drivers
}
set slew_swaps 0
set slew_drivers [slew_drivers]
foreach entry [dict values $slew_drivers] {
  lassign $entry inst sta_inst
  set twin [eco_swap::slvt_twin $inst]
  if { $twin eq "NULL" } {
    continue
  }
  set hold [hold_slack $sta_inst]
  if { $hold ne "" && [sta::time_sta_ui $hold] < $hold_guard_ps } {
    continue
  }
  $inst swapMaster $twin
  incr slew_swaps
}
read_spef $eco_spef
puts "top eco timing slew: [dict size $slew_drivers] drivers of pins over the limit, $slew_swaps to SLVT,\
  [sta::max_slew_violation_count] pins over the limit after, [eco_figures]"

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 60 ps at TT. On the routed top of 9a41cd6 to e105bb1 the one pin
# over it, u_corr_sum/beat_buffer[91]/CLK, read 65.4 ps at SS, 60.1 ps at TT and 57.9 ps at FF, so
# the drivers of register clock pins over 58 ps at SS in this session (which holds SS and FF) swap to
# SLVT as well.
set clock_drivers {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew eq "" || [string match *INF* $slew] || $slew <= 58.0 } {
    continue
  }
  add_net_driver clock_drivers $pin
}
set clock_swaps 0
foreach entry [dict values $clock_drivers] {
  set inst [lindex $entry 0]
  set twin [eco_swap::slvt_twin $inst]
  if { $twin ne "NULL" } {
    $inst swapMaster $twin
    incr clock_swaps
  }
}
read_spef $eco_spef
puts "top eco timing clock pins: [dict size $clock_drivers] drivers of register clock pins over 58 ps at SS,\
  $clock_swaps to SLVT, [eco_figures]"
puts "top eco timing after: [eco_figures]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

file copy -force $::env(RESULTS_DIR)/$eco_input.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
