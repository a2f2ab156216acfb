# REPEATERS ON LONG WIRES OF THE ROUTED TOP
# Sourced by top_eco_hold.tcl, which calls slew_pads first, on the extracted route.
#
# On the routed top of e105bb1, sign-off's electrical check found 4 input pins over the 320 ps slew
# limit at SS (2 at TT and FF), worst place17700/A at 355.9 ps at SS and still 347.3 ps at FF: the
# slew hardly follows the corner, so it is the wire's own delay, not the driver's. That net
# (net17700) runs 150 um west from a BUFx10 along the channel at y = 238 um, most of it on M2 and M3.
# The ECO's SLVT swap of the driver cannot help there. A repeater in the middle of such a wire
# halves each part and so quarters its RC share.
#
# Each net with an input pin over limit_ps at any loaded corner gets a BUFx6f that drives the pins
# over the limit, placed halfway between the net's driver and their centre, or at the point of the
# box between them nearest that middle which lies outside every block and SRAM; legalisation then
# puts it on a site.
# Nets shorter than min_um between driver and loads, clock nets and nets driven by a port are
# listed and left, since a repeater does not shorten their slew.
#
# Returns the buffers added.
proc slew_pad_blocked { boxes x y } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

proc slew_pads { block prefix { limit_ps 280.0 } { min_um 40.0 } } {
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set_max_transition $limit_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  # The libraries' own limit again for the rest of the session.
  set_max_transition 320 [current_design]
  # Load pins over the limit, by net.
  set nets {}
  set worst {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew] } {
      continue
    }
    set pin [get_pins -quiet [string map {[ {\[} ] {\]}} $name]]
    if { $pin eq "" || [get_property $pin direction] ne "input" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    dict lappend nets [$net getName] $iterm
    dict set worst $name $slew
  }
  set buffers 0
  set left {}
  dict for {net_name iterms} $nets {
    set net [$block findNet $net_name]
    if { [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 } {
      lappend left "$net_name (clock or port net)"
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      lappend left "$net_name (no driver)"
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set lx 0.0
    set ly 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set lx [expr {$lx + $x / double([llength $iterms])}]
      set ly [expr {$ly + $y / double([llength $iterms])}]
    }
    set length_um [expr {(abs($lx - $dx) + abs($ly - $dy)) / $dbu}]
    if { $length_um < $min_um } {
      lappend left [format "%s (%.1f um from its driver)" $net_name $length_um]
      continue
    }
    # Any point in the box between driver and loads keeps the wire at its shortest, so the free
    # point nearest the middle of the box is taken, in steps of a twentieth of its sides.
    set at ""
    set best ""
    for { set i 2 } { $i <= 18 } { incr i } {
      for { set j 2 } { $j <= 18 } { incr j } {
        set tx [expr {$i / 20.0}]
        set ty [expr {$j / 20.0}]
        set off [expr {abs($tx - 0.5) * abs($lx - $dx) + abs($ty - 0.5) * abs($ly - $dy)}]
        if { $best ne "" && $off >= $best } {
          continue
        }
        set x [expr {int($dx + $tx * ($lx - $dx))}]
        set y [expr {int($dy + $ty * ($ly - $dy))}]
        if { ![slew_pad_blocked $boxes $x $y] } {
          set at [list $x $y]
          set best $off
        }
      }
    }
    if { $at eq "" } {
      lappend left "$net_name (no free point in the box between driver and loads)"
      continue
    }
    set name "${prefix}_$buffers"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$at
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    puts [format "slew pads %s: %s, %d pins, %.1f um, repeater at (%.1f, %.1f) um" $prefix $net_name \
      [llength $iterms] $length_um [expr {[lindex $at 0] / double($dbu)}] [expr {[lindex $at 1] / double($dbu)}]]
    incr buffers
  }
  puts "slew pads $prefix: [dict size $worst] input pins over $limit_ps ps on [dict size $nets] nets,\
    $buffers repeaters, [llength $left] nets left"
  foreach entry $left {
    puts "slew pads $prefix: left $entry"
  }
  return $buffers
}
