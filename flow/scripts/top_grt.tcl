# TOP GLOBAL ROUTE STAGE
# Replaces the stock stage, whose steps after the first route stop on the congestion that this one
# leaves to the detailed router: its incremental route after power recovery ended with GRT-0116, and
# with -allow_congestion added to that call its parasitic estimate then found no routes (EST-0005). The
# stage therefore routes once, estimates, reports, and writes the database. Repair on global-route
# parasitics runs ahead of it in a session of its own (top_grt_repair.tcl), whose database this stage
# routes again whole; what the detailed route leaves goes to the ECO on the routed database.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_2_grt_repair.odb 4_2_grt_repair.sdc
source_step_tcl PRE GLOBAL_ROUTE

log_cmd pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# HOLD PADS ON THIS ROUTE
# The route after top_grt_repair.tcl's pads is a new one, and its estimate read hold at -19.5 ps again
# (its first run): the endpoints under 8 ps differ from one route to the next. The pads are therefore
# placed once more on this route, whose guides the detailed router follows, and only the nets that
# they and their legalization touch are routed again, incrementally; every other net, the clock's
# included, keeps its route.
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
source [file join [file dirname [info script]] top_hold_pads.tcl]
log_cmd global_route -start_incremental
hold_pads [ord::get_db_block] hold_route
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_pads.rpt
if { [catch { estimate_parasitics -global_routing } message] } {
  puts "top_grt: no estimate after the incremental route: $message"
} else {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
