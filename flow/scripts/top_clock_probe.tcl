# CLOCK ARRIVAL PROBE
# Writes the clock arrival at every register clock pin and at the output of every placed clock driver
# (trunk, region, feed, pad) of a saved top database, latest at SS and earliest at FF, one line each, to
# PROBE_OUT. The parasitics are the global route's (the database is routed globally again) or, with
# PROBE_SPEF set, an extracted SPEF of that database. Two such files, one of a global route and one of
# the same layout routed, show where the global route's estimate of the tree is off. Nothing is written
# back.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname [file tail $::env(PROBE_DB)]]
load_design $stage.odb $stage.sdc
if { [env_var_exists_and_non_empty PROBE_SPEF] } {
  read_spef $::env(PROBE_SPEF)
} else {
  source_step_tcl PRE GLOBAL_ROUTE
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc probe_time { pin edge } {
  set time [get_property $pin arrival_${edge}_rise]
  if { $time eq "" || [string match *INF* $time] } {
    return NA
  }
  return [format %.1f $time]
}

set out [open $::env(PROBE_OUT) w]
puts $out "pin\tslow_late_ps\tfast_early_ps"
set count 0
foreach pin [all_registers -clock_pins] {
  puts $out "[get_full_name $pin]\t[probe_time $pin max]\t[probe_time $pin min]"
  incr count
}
foreach inst [get_cells -quiet {clk_trunk_* clk_region_* clk_feed_* clk_pad_*}] {
  set pin [get_pins -quiet -of_objects $inst -filter "direction == output"]
  if { $pin eq "" } {
    continue
  }
  puts $out "[get_full_name $pin]\t[probe_time $pin max]\t[probe_time $pin min]"
  incr count
}
close $out
puts "top clock probe: $count pins written to $::env(PROBE_OUT)"
