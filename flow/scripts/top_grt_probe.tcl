# GLOBAL ROUTE PROBE
# Routes a saved database once, without writing it back, to judge a placement or a setting by its
# overflow: PROBE_ITER = 0 gives the overflow before rip-up, more gives it after that many extra
# iterations, at a layer adjustment of PROBE_ADJ on M2 to M7, or PROBE_ADJ_M7 on M7 if given.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname [file tail $::env(PROBE_DB)]]
load_design $stage.odb $stage.sdc
set_global_routing_layer_adjustment M2-M7 $::env(PROBE_ADJ)
set adjust_m7 $::env(PROBE_ADJ)
if { [env_var_exists_and_non_empty PROBE_ADJ_M7] } {
  set adjust_m7 $::env(PROBE_ADJ_M7)
  set_global_routing_layer_adjustment M7 $adjust_m7
}
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -congestion_iterations $::env(PROBE_ITER) -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/grt_probe_${stage}_$::env(PROBE_ADJ)_${adjust_m7}_$::env(PROBE_ITER).rpt
