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

# SLICE-FED ENDPOINTS
# The slice's timing views hold one arc per output and corner, written from its late (max) arrivals
# with its late derate of 1.05; the top then takes that arc early with its own 0.95. A hold check at the
# top on a path that starts in a slice thus reads the slice's clock-to-output some 9.5% later than the
# flat netlist does: on the 1cf0878 layout scan_out_stage[21] read +7.3 ps at FF on the views and
# -15.1 ps flat (check-flat-timing), where the slice's own session at FF gives 241.0 ps to scan_out[1]
# early and 277.2 ps late. hold_pads takes slice_extra_ps more target at such endpoints; 9.5% of the
# fast view's clock-to-output arcs (257 to 358 ps) is 24 to 34 ps.
# 1 where the net of an STA pin is driven by a block's output within depth cells of logic.
proc hold_pad_slice_fed { iterm depth } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return 0
  }
  foreach other [$net getITerms] {
    if { ![$other isOutputSignal] } {
      continue
    }
    set inst [$other getInst]
    if { [[$inst getMaster] isBlock] } {
      return 1
    }
    if { $depth <= 0 || [[$inst getMaster] isSequential] } {
      continue
    }
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [hold_pad_slice_fed $input [expr {$depth - 1}]] } {
        return 1
      }
    }
  }
  return 0
}

proc hold_pads { block prefix { target_ps 8.0 } { slice_extra_ps 0.0 } } {
  set fast_step_ps 9.5
  set slow_step_ps 20.0
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set ends {}
  set slice_ends 0
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if { $hold eq "" || $hold eq "INF" || $hold >= $target_ps + $slice_extra_ps } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set pin_target $target_ps
    if { $slice_extra_ps > 0.0 && $iterm ne "NULL" && [hold_pad_slice_fed $iterm 2] } {
      set pin_target [expr {$target_ps + $slice_extra_ps}]
      incr slice_ends
    }
    if { $hold >= $pin_target } {
      continue
    }
    set setup [get_property $pin slack_max]
    lappend ends [list $iterm [get_full_name $pin] $hold \
      [expr {$setup eq "INF" || $setup eq "" ? 1e6 : $setup}] $pin_target]
  }
  set fixed 0
  set buffers 0
  set short {}
  set skipped {}
  foreach end $ends {
    lassign $end iterm pin_name hold_ps setup_ps pin_target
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
    set count [expr {int(ceil(($pin_target - $hold_ps) / $fast_step_ps))}]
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
  puts "hold pads $prefix: [llength $ends] endpoints under $target_ps ps ($slice_ends fed by a slice, target\
    [expr {$target_ps + $slice_extra_ps}] ps), $buffers buffers on $fixed endpoints,\
    [llength $short] chains cut short for setup, [llength $skipped] endpoints left"
  foreach entry [lrange $short 0 19] {
    puts "hold pads $prefix: cut short $entry"
  }
  foreach entry [lrange $skipped 0 19] {
    puts "hold pads $prefix: left $entry"
  }
  return $buffers
}
