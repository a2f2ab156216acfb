# TOP ECO, ROUTE OF A HOLD ROUND IN A SESSION OF ITS OWN
# Started by top_eco_hold.tcl, one session an attempt, on the database that it wrote with its pads
# legalized and the wires of the nets that they split removed (ECO_ROUTE_DB, under RESULTS_DIR, with
# ECO_ROUTE_SDC). It routes that database again on its remaining wires (a new global route for the
# guides, then the detailed router, which keeps every net that still has its wire), fills it and
# writes ECO_OUTPUT.
#
# A session of its own, because the router that stops on a pin without an access point (DRT-1231)
# cannot start clean in the same session: in the slice's ECO (runs/slice_eco.rst) the second attempt took
# over the stopped attempt's marker list and ended at the same figure after 64 iterations (1,488 markers
# that sign-off's router check did not find on the written layout), and the top's first hold round on
# the RTL of d82d461 did the same from its fourth iteration on (983 markers). On DRT-1231 this
# session writes the pin's net into ECO_ROUTE_NO_ACCESS and stops with an error; top_eco_hold.tcl
# then removes that net's wire too and starts a new session.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ECO_ROUTE_DB ECO_ROUTE_SDC ECO_ROUTE_NO_ACCESS ECO_OUTPUT} {
  if { ![env_var_exists_and_non_empty $name] } {
    error "top_eco_route.tcl: $name is not set; top_eco_hold.tcl starts this session"
  }
}
load_design $::env(ECO_ROUTE_DB).odb $::env(ECO_ROUTE_SDC).sdc
set block [ord::get_db_block]
set eco_output $::env(ECO_OUTPUT)
set tag "top eco route ($eco_output)"

global_connect
source_step_tcl PRE GLOBAL_ROUTE
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_$eco_output.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
source_step_tcl PRE DETAIL_ROUTE

utl::teeStringBegin
set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_$eco_output.rpt \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1 } message]
set output [utl::teeStringEnd]
if { $failed } {
  if { [regexp {Pin (\S+) does not have access point} $output -> pin_name] } {
    set iterm [$block findITerm $pin_name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "$tag: DRT-1231 on $pin_name, whose net is not found"
    }
    set channel [open $::env(ECO_ROUTE_NO_ACCESS) w]
    puts $channel [[$iterm getNet] getName]
    close $channel
    error "$tag: no access point on $pin_name (net [[$iterm getNet] getName])"
  }
  error $message
}
# The router returns normally with violations left after its last round, so its own count decides: a
# route that ends above 0 stops the session before anything is written.
set counts [regexp -all -inline {Number of violations = (\d+)} $output]
if { [llength $counts] == 0 } {
  error "$tag: the detailed route printed no violation count"
}
set left [lindex $counts end]
if { $left > 0 } {
  error "$tag: the detailed route ended with $left violations"
}
if { ![design_is_routed] } {
  error "$tag: nets left unrouted"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/$eco_output.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_ROUTE_SDC).sdc $::env(RESULTS_DIR)/$eco_output.sdc
puts "$tag: wrote $eco_output"
