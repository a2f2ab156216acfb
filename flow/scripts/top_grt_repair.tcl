# TOP REPAIR ON GLOBAL-ROUTE PARASITICS
# Runs between the tree stage and the global-route stage (top_grt.tcl), in a session of its own: it
# routes the tree database globally, repairs slew and capacitance and pads hold on the global route's
# parasitics, legalizes what moved, and writes 4_2_grt_repair for top_grt.tcl to route again from
# scratch. The stock stage's incremental route after repair stopped on this design's leftover congestion
# (GRT-0116), and with -allow_congestion its parasitic estimate then found no routes (EST-0005), so the
# route after repair is a whole one in the next session, not an incremental one.
#
# The tree stage repairs on placement parasitics only. On the routed top of a88d353 sign-off read hold
# at -23.9 ps at FF on 107 endpoints, most of them between clock regions whose trunk wires the
# placement estimate under-reads, and 126 pins over the slew limit at SS.
utl::set_metrics_stage "globalroute_repair__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

log_cmd pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
proc grt_repair_figures { stage } {
  puts [format "top grt repair %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d hold endpoints" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
  report_check_types -max_slew -max_capacitance -violators
}
grt_repair_figures before

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
# The routed top of 9d21812, repaired here with 10% margins, read 53 pins over the 320 ps slew limit at
# SS in sign-off (worst 434.8 ps, long nets from the hub's coefficient broadcast and the tap merge to the
# slices), so the margins are 30%.
repair_design -slew_margin 30 -cap_margin 30
# HOLD
source [file join [file dirname [info script]] top_hold_pads.tcl]
hold_pads $block hold_grt
puts "top grt repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# LEGALIZE
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source [file join [file dirname [info script]] top_notch_clear.tcl]
detailed_placement
check_placement -verbose
global_connect
source [file join [file dirname [info script]] top_clock_pins.tcl]

orfs_write_db $::env(RESULTS_DIR)/4_2_grt_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_2_grt_repair.sdc
