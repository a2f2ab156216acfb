# TOP ECO, HOLD ROUND ON THE ROUTED DATABASE
# Runs after top_eco_extract.tcl on the routed top (5_route, which no ECO session writes, so the stage
# runs again from the same input) and writes 5_4_eco_hold for the timing round (top_eco_timing.tcl).
# On the routed top of e105bb1 (run as a trial stage at 7bf424f, ahead of its place in chest-eco): hold
# -25.6 ps on 219 endpoints before, 922 pads on 698 endpoints, 1,591 nets routed again to 0 violations
# (1,759, 170, 139, 6, 1, 1, 0 in rounds 0 to 6), -4.9 ps after, on the extracted route. In chest-eco
# at 1cf0878 with its repeaters and clock pads: 925 pads on 701 endpoints, 1,662 nets routed again to 0
# violations, -4.8 ps after (sign-off: -5.9 ps at FF on 2 endpoints, +10.4 ps at SS).
# The second round (afa8e40, 8 threads) on that result: 2 clock pads taken out above launch
# registers, 542 hold pads on 287 endpoints (261 of them fed by a slice), 826 nets split or added,
# routed again to 0 violations (1,910, 153, 103, 5, 0 in rounds 0 to 4, 34 minutes).
#
# The hold pads of the global-route stage rest on that route's estimate, and on the 9d21812 layout
# single clock trunk stages arrived 20 ps earlier to 35 ps later routed than estimated
# (make chest-clock-probe), so sign-off read hold at -35.1 ps at FF where the estimate had +4.0 ps.
# Here the pads are placed on the extracted parasitics of the route itself: each endpoint under the
# target gets a BUFx2 chain in front of its pin (top_hold_pads.tcl, cut short where it would take the
# pin's setup slack under 10 ps at SS), the pads are legalized with every other cell locked, the wires
# of the nets that they split are removed, and the top is routed again on its remaining wires: a new
# global route for the guides, then the detailed router, which keeps every net that still has its
# wire. The route runs in a session of its own (top_eco_route.tcl): should the router stop on a pin
# without an access point, that pin's net loses its wire and a new session routes again.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] top_hold_pads.tcl]
source [file join [file dirname [info script]] top_skew_pads.tcl]
source [file join [file dirname [info script]] top_slew_pads.tcl]
source [file join [file dirname [info script]] top_eco_route_points.tcl]
source [file join [file dirname [info script]] top_eco_files.tcl]
# A second round (ECO_INPUT=5_4_eco_hold, ECO_OUTPUT=5_5_eco_hold2) runs on the first one's result and
# its own extraction.
set eco_input [eco_files::input]
set eco_output [expr {[env_var_exists_and_non_empty ECO_OUTPUT] ? $::env(ECO_OUTPUT) : "5_4_eco_hold"}]
load_design $eco_input.odb $eco_input.sdc
source [file join [file dirname [info script]] top_net_names.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

eco_files::read_stage_spef $eco_input top_eco_hold.tcl
proc hold_figures {} {
  return [format "setup WNS %.1f ps, hold WNS %.1f ps, %d hold endpoints" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count min]]
}
puts "top eco hold before: [hold_figures]"

# PADS
# The trial at 7bf424f padded to 8 ps and read -4.9 ps after the route, at FF on
# u_ingress/gate_iq[210], an endpoint that had not been under 8 ps before it: the route moves clock
# wires too, and launch and capture there sit on two clock regions 70 ps apart at FF. A target of
# 15 ps (75c6116) read +6.0 ps after its route, but its 4,823 pads on 4,227 endpoints left the
# detailed router at 851 violations from its round 11 to its round 64, 593 of them on pad nets, most
# in the channels beside the slices and at the west arm's east margin. ECO_HOLD_TARGET sets the
# target; 8 ps where unset, the one whose route has reached 0.
set hold_target_ps [expr {[env_var_exists_and_non_empty ECO_HOLD_TARGET] ? $::env(ECO_HOLD_TARGET) : 8.0}]
# ECO_SLICE_HOLD_EXTRA adds to the target at endpoints fed by a slice, whose views read hold there
# later than the flat netlist (top_hold_pads.tcl, "Slice-fed endpoints"); 0 where unset.
set slice_extra_ps [expr {[env_var_exists_and_non_empty ECO_SLICE_HOLD_EXTRA] ? $::env(ECO_SLICE_HOLD_EXTRA) : 0.0}]
puts "top eco hold: $eco_input to $eco_output, pads to $hold_target_ps ps, $slice_extra_ps ps more where a slice feeds the pin"
remove_fillers
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
# Clock buffers far from their loads move towards them (top_eco_route_points.tcl), repeaters go on
# long wires (top_slew_pads.tcl), and on the route of those that run round a block or into a slice
# (top_eco_route_points.tcl again), then clock pads for useful skew
# (top_skew_pads.tcl): taken out above launch registers where ECO_CLOCK_BYPASS is 1, added in front of
# capture registers; so that the hold pads see the data and clock delays that those change. Names of a
# second round's cells carry its output's stage number.
set tag [expr {$eco_output eq "5_4_eco_hold" ? "eco" : "eco[lindex [split $eco_output _] 1]"}]
set touched {}
if { [env_var_exists_and_non_empty ECO_CLOCK_BYPASS] && $::env(ECO_CLOCK_BYPASS) } {
  set touched [skew_bypass $block 5.0]
}
set moved [clock_moves $block 58.0 30.0]
set repeaters [slew_pads $block slew_$tag 280.0]
set repeaters [expr {$repeaters + [slew_route_pads $block slewroute_$tag $existing 280.0]}]
set skew [skew_pads $block skew_$tag 5.0 $hold_target_ps]
set pads [hold_pads $block hold_$tag $hold_target_ps $slice_extra_ps]
set pads [expr {$pads + $skew + $repeaters}]
# The nets of every new cell and of every moved clock buffer lose their wires below.
foreach inst [$block getInsts] {
  if { [dict exists $existing [$inst getName]] && ![dict exists $moved [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
puts "top eco hold: $pads pads, [dict size $touched] nets split or added"

# MARKERS LEFT BY THE DETAILED ROUTE
# The stock detailed route returns with violations left after its last iteration. On 08343d1 it ended
# at 1: an M2 spacing marker between u_corr_sum/_02735_, a 100 um net that runs north-south along the
# notch's west edge, and the notch's routing obstruction at (281.33, 435.11) um, the same marker from
# its iteration 6 to its last. The first round therefore also removes the wire of each net that a
# marker of 5_route_drc.rpt names, so that the route below (whose own count must end at 0) lays that
# net anew on fresh guides. A report that is missing, or a marker that names no net, stops the round.
if { $eco_input eq "5_route" } {
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
  if { ![file exists $drc_report] } {
    error "top eco hold: no 5_route_drc.rpt beside 5_route"
  }
  set channel [open $drc_report]
  set drc_text [read $channel]
  close $channel
  set marker_nets {}
  set markers 0
  foreach block_text [lrange [split [string map {"violation type:" "\x01"} $drc_text] "\x01"] 1 end] {
    incr markers
    set names [regexp -all -inline {net:(\S+)} $block_text]
    if { [llength $names] == 0 } {
      error "top eco hold: a marker of 5_route_drc.rpt names no net: [string trim $block_text]"
    }
    foreach {match name} $names {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        error "top eco hold: 5_route_drc.rpt names net $name, which is not found"
      }
      dict set marker_nets $name $net
      dict set touched $name $net
    }
  }
  puts "top eco hold: $markers route markers, wires removed of [dict size $marker_nets] nets:\
    [dict keys $marker_nets]"
}

# LEGALIZE THE PADS ONLY
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $existing [$inst getName]] && ![dict exists $moved [$inst getName]] \
         && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE AGAIN, IN SESSIONS OF THEIR OWN
# The wires of the split nets are removed and the database written for top_eco_route.tcl, which
# routes it in a new session and writes the output. Should that session stop on a pin without an
# access point (DRT-1231), the pin's net loses its wire here too and a new session routes again, up
# to six sessions in all; a session that stops for any other reason stops this one. Each session
# names a new pin (the first round on 3320afc stopped twice, in its second iteration, on two nets),
# so the cap bounds the time and not the outcome.
source [file join [file dirname [info script]] eco_route.tcl]
set route_script [file join [file dirname [info script]] top_eco_route.tcl]
dict for {name net} $touched {
  eco_route::destroy_wire $net
}
set route_db ${eco_output}_unrouted
set no_access $::env(RESULTS_DIR)/${eco_output}_no_access.txt
set ::env(ECO_ROUTE_DB) $route_db
set ::env(ECO_ROUTE_SDC) $eco_input
set ::env(ECO_ROUTE_NO_ACCESS) $no_access
set ::env(ECO_OUTPUT) $eco_output
file delete -force $::env(RESULTS_DIR)/$eco_output.odb
for { set attempt 1 } { 1 } { incr attempt } {
  file delete -force $no_access
  write_db $::env(RESULTS_DIR)/$route_db.odb
  flush stdout
  set failed [catch { exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $route_script >@ stdout 2>@ stderr } message]
  if { !$failed } {
    break
  }
  if { $attempt >= 6 || ![file exists $no_access] } {
    error "top eco hold: route session $attempt stopped: $message"
  }
  set channel [open $no_access]
  set net_name [string trim [read $channel]]
  close $channel
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    error "top eco hold: route session $attempt named net $net_name, which is not found"
  }
  puts "top eco hold: route session $attempt stopped on DRT-1231; route again without the wire of $net_name"
  eco_route::destroy_wire $net
}
if { ![file exists $::env(RESULTS_DIR)/$eco_output.odb] } {
  error "top eco hold: the route session wrote no $eco_output.odb"
}
file delete -force $::env(RESULTS_DIR)/$route_db.odb
puts "top eco hold: wrote $eco_output with $pads pads, routed in $attempt sessions"
