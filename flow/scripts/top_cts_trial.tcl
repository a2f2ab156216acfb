source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PRE_CTS_TCL)

# TREE
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS) {*}$::env(CTS_TRIAL_ARGS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# SRAM CLOCKS AND CONSTRAINTS
# The POST_CTS hook up to its repair, so the tree is judged on what repair would start from.
set ::top_trial 1
source $::env(POST_CTS_TCL)

# SKEW AND HOLD
# Spread of the registers' arrivals at the slow corner, in steps of 50 ps.
set histogram [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
  dict for {corner time} $corners {
    if { $corner eq "slow" } {
      dict incr histogram [expr {int([sta::time_sta_ui $time] / 50) * 50}]
    }
  }
}
foreach bin [lsort -integer [dict keys $histogram]] {
  puts "trial: arrival $bin ps: [dict get $histogram $bin] registers"
}
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "trial: setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
report_checks -path_delay min -group_path_count 2 -digits 1 -format full_clock_expanded

# The trial's database, for inspection only; no stage reads it.
orfs_write_db $::env(RESULTS_DIR)/4_cts_trial.odb
