# HOLD PADS ON GLOBAL-ROUTE PARASITICS
# Sourced by top_grt_repair.tcl and top_grt.tcl, each with the global route's parasitics estimated.
#
# The tree stage leaves every endpoint 10 ps over hold on placement parasitics; on the global route's
# they read down to -17.8 ps on 18 endpoints (first run of top_grt_repair.tcl, on the tree stage that
# puts gate copies and far registers on their trees), and 2,798 endpoints stood under 15 ps.
# repair_timing -hold on the global route's parasitics made no step in its first ten moves in 15
# minutes (each move re-routes the nets it touches through the congested global route), so that run
# was stopped. Instead each endpoint under the target gets a chain of the tree stage's hold buffer
# (BUFx2) straight in front of its pin: a buffer there adds about 9.5 ps at FF and 20 ps at SS
# (top_clock_balance.tcl's pad delays), and the chain is cut short where it would take the pin's setup
# slack under 10 ps at SS. The detailed route read hold 4.3 ps worse than the global route's estimate
# at FF on a88d353 (-23.9 against -19.6 ps), hence a target of 8 ps.
#
# The endpoints are read as pins (slack_min and slack_max of each register data pin): reading the path
# ends of find_timing_paths stopped the session with a crash in the timer's property lookup. A slice
# pin's chain goes by the net's driver, where the net feeds that pin alone. Returns the buffers added.
# A chain of count buffers of master in front of iterm, placed west of the pin at (its location, or
# that of at where given) and named <name>_0, <name>_1, ...; iterm then hangs on the chain's last net.
# The new nets take sig_type where one is given. Also used by top_skew_pads.tcl for clock pins.
proc pad_chain { block master name iterm at count { sig_type "" } } {
  lassign [$at getAvgXY] found x y
  set net [$iterm getNet]
  for { set k 0 } { $k < $count } { incr k } {
    set buffer [odb::dbInst_create $block $master "${name}_$k"]
    $buffer setLocation [expr {int($x) - ($k + 1) * [$master getWidth]}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block "${name}_$k"]
    if { $sig_type ne "" } {
      $buffer_net setSigType $sig_type
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    set net $buffer_net
  }
  $iterm disconnect
  $iterm connect $net
}

proc hold_pads { block prefix { target_ps 8.0 } } {
  set fast_step_ps 9.5
  set slow_step_ps 20.0
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set ends {}
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if { $hold eq "" || $hold eq "INF" || $hold >= $target_ps } {
      continue
    }
    set setup [get_property $pin slack_max]
    lappend ends [list [sta::sta_to_db_pin $pin] [get_full_name $pin] $hold \
      [expr {$setup eq "INF" || $setup eq "" ? 1e6 : $setup}]]
  }
  set fixed 0
  set buffers 0
  set short {}
  set skipped {}
  foreach end $ends {
    lassign $end iterm pin_name hold_ps setup_ps
    if { $iterm eq "NULL" } {
      lappend skipped $pin_name
      continue
    }
    set at $iterm
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set others [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
      if { [llength $others] != 1 || ![[lindex $others 0] isOutputSignal] } {
        lappend skipped $pin_name
        continue
      }
      set at [lindex $others 0]
    }
    set count [expr {int(ceil(($target_ps - $hold_ps) / $fast_step_ps))}]
    set room [expr {int(floor(($setup_ps - 10.0) / $slow_step_ps))}]
    if { $room < $count } {
      lappend short [format "%s (hold %.1f ps, setup %.1f ps)" $pin_name $hold_ps $setup_ps]
      set count $room
    }
    if { $count <= 0 } {
      continue
    }
    pad_chain $block $master "${prefix}_${fixed}" $iterm $at $count
    incr buffers $count
    incr fixed
  }
  puts "hold pads $prefix: [llength $ends] endpoints under $target_ps ps, $buffers buffers on $fixed endpoints,\
    [llength $short] chains cut short for setup, [llength $skipped] endpoints left"
  foreach entry [lrange $short 0 19] {
    puts "hold pads $prefix: cut short $entry"
  }
  foreach entry [lrange $skipped 0 19] {
    puts "hold pads $prefix: left $entry"
  }
  return $buffers
}
