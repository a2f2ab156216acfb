# POINTS ON THE ROUTE OF A NET, REPEATERS AROUND BLOCKS AND CLOCK BUFFERS MOVED TOWARDS THEIR LOADS
# Sourced by top_eco_hold.tcl, which calls clock_moves ahead of slew_pads (top_slew_pads.tcl) and
# slew_route_pads after it, on the extracted route of the round's input.
#
# slew_pads puts a repeater at the free point nearest the middle of the box between a net's driver
# and its loads. Where that box is a slice or an SRAM the route runs round it, through a channel or
# the corridor, and the box has no free point. On the ECO of the build on 3320afc that left 18 nets
# of the first round over 280 ps, five of them over sign-off's 320 ps at SS (worst wire20810/A at
# 389.8 ps; u_tap_merge/net18214 runs 58 um east in the channel at y = 476 um and then 125 um south
# along the corridor's west edge). The slices' own input pins carry no slew limit in their timing
# views, so the check that slew_pads reads does not list them, and a probe read them up to 570.5 ps
# at SS (g_slice[3].u_slice/tap_pull) and 47 of them over 300 ps.
#
# The global route's guides, which the database keeps beside the detailed route that follows them,
# trace the route. route_point samples their centre lines every micron and takes the point outside
# every block (or moved out of one by at most 3 um) whose Manhattan distances to the driver and to
# the loads' centre are nearest equal: on a route without detours that halves the wire.
namespace eval route_points {
  variable margin_um 1.0
  variable snap_um 3.0

  proc block_boxes { block } {
    set boxes {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $boxes
  }

  proc inside { boxes x y } {
    set index 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        return $index
      }
      incr index
    }
    return -1
  }

  # The point itself where it lies outside every block, else the nearest point margin_um outside the
  # block that holds it, where that is within snap_um and outside every block; else "".
  proc free_point { boxes dbu x y } {
    variable margin_um
    variable snap_um
    set index [inside $boxes $x $y]
    if { $index < 0 } {
      return [list $x $y]
    }
    lassign [lindex $boxes $index] x0 y0 x1 y1
    set margin [expr {int($margin_um * $dbu)}]
    set best ""
    set best_distance ""
    foreach point [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                        [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if { $distance > $snap_um * $dbu || [inside $boxes $px $py] >= 0 } {
        continue
      }
      if { $best eq "" || $distance < $best_distance } {
        set best $point
        set best_distance $distance
      }
    }
    return $best
  }

  # The point of the net's guides, as above, between the driver at (dx, dy) and the loads' centre
  # at (lx, ly), in database units; "" where the net has no guides or none of their points is free.
  proc route_point { net boxes dbu dx dy lx ly } {
    set step $dbu
    set best ""
    set best_score ""
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set points {}
      if { $x1 - $x0 >= $y1 - $y0 } {
        set y [expr {($y0 + $y1) / 2}]
        for { set x $x0 } { $x <= $x1 } { incr x $step } {
          lappend points [list $x $y]
        }
      } else {
        set x [expr {($x0 + $x1) / 2}]
        for { set y $y0 } { $y <= $y1 } { incr y $step } {
          lappend points [list $x $y]
        }
      }
      foreach point $points {
        set free [free_point $boxes $dbu {*}$point]
        if { $free eq "" } {
          continue
        }
        lassign $free px py
        set to_driver [expr {abs($px - $dx) + abs($py - $dy)}]
        set to_loads [expr {abs($px - $lx) + abs($py - $ly)}]
        set score [expr {abs($to_driver - $to_loads)}]
        if { $best eq "" || $score < $best_score } {
          set best $free
          set best_score $score
        }
      }
    }
    return $best
  }

  # Whether slew_pads finds a free point in the box between (dx, dy) and (lx, ly): the same grid of
  # twentieths, 2 to 18 on each side, and its own test (slew_pad_blocked, top_slew_pads.tcl), so
  # that the nets it would buffer are left to it.
  proc box_has_free_point { boxes dx dy lx ly } {
    for { set i 2 } { $i <= 18 } { incr i } {
      for { set j 2 } { $j <= 18 } { incr j } {
        set x [expr {int($dx + $i / 20.0 * ($lx - $dx))}]
        set y [expr {int($dy + $j / 20.0 * ($ly - $dy))}]
        if { ![slew_pad_blocked $boxes $x $y] } {
          return 1
        }
      }
    }
    return 0
  }

  proc centre { iterms } {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found ix iy
      set x [expr {$x + $ix / double([llength $iterms])}]
      set y [expr {$y + $iy / double([llength $iterms])}]
    }
    return [list [expr {int($x)}] [expr {int($y)}]]
  }

  proc driver_of { net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return $iterm
      }
    }
    return NULL
  }

  proc escape { name } {
    return [string map {[ {\[} ] {\]}} $name]
  }
}

# REPEATERS ON THE ROUTE
# Each net with a load pin over limit_ps of slew (the greatest over the loaded corners) gets a
# BUFx6f at its route point that drives the pins over the limit, where those pins are
#   - pins with a slew limit (report_check_types) whose box has no free point, which slew_pads leaves
#     with "no free point in the box", or
#   - input pins of a slice, which that check does not list, wherever their box lies.
# Nets shorter than min_um between driver and loads, clock nets and nets driven by a port are left
# and listed, as in slew_pads. A net that already has a pin of a cell added in this round (not in
# the dict existing, of instance names before it) is passed over: the session's parasitics are still
# the extraction's, and they give a new repeater's input pin the slew of the whole old wire: in a
# first trial with this step ahead of slew_pads, slew_pads put 22 more repeaters on nets that this
# step had split. Returns the repeaters added; legalisation puts them on sites.
proc slew_route_pads { block prefix existing { limit_ps 280.0 } { min_um 40.0 } } {
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [route_points::block_boxes $block]
  # Pins with a limit, by net, that slew_pads would leave.
  set_max_transition $limit_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set nets {}
  set checked 0
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew] } {
      continue
    }
    set pin [get_pins -quiet [route_points::escape $name]]
    if { $pin eq "" || [get_property $pin direction] ne "input" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    incr checked
    dict lappend nets [[$iterm getNet] getName] $iterm
  }
  dict for {net_name iterms} $nets {
    set driver [route_points::driver_of [$block findNet $net_name]]
    if { $driver eq "NULL" } {
      dict unset nets $net_name
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [route_points::centre $iterms] lx ly
    if { [route_points::box_has_free_point $boxes $dx $dy $lx $ly] } {
      dict unset nets $net_name
    }
  }
  # Input pins of the slices and SRAMs over the limit, found through STA by their cell names, since the
  # database keeps instance names escaped.
  set slice_pins 0
  set block_masters {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      dict set block_masters [[$inst getMaster] getName] 1
    }
  }
  foreach master_name [dict keys $block_masters] {
    foreach cell [get_cells -quiet * -filter "ref_name == $master_name"] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" } {
          continue
        }
        set slew [get_property $pin slew_max]
        if { $slew eq "" || [string match *INF* $slew] || $slew <= $limit_ps } {
          continue
        }
        incr slice_pins
        dict lappend nets [[$iterm getNet] getName] $iterm
      }
    }
  }
  set buffers 0
  set left {}
  set passed 0
  dict for {net_name iterms} $nets {
    set net [$block findNet $net_name]
    set added 0
    foreach iterm [$net getITerms] {
      if { ![dict exists $existing [[$iterm getInst] getName]] } {
        set added 1
      }
    }
    if { $added } {
      incr passed
      continue
    }
    if { [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 } {
      lappend left "$net_name (clock or port net)"
      continue
    }
    set driver [route_points::driver_of $net]
    if { $driver eq "NULL" } {
      lappend left "$net_name (no driver)"
      continue
    }
    set iterms [lsort -unique $iterms]
    lassign [$driver getAvgXY] found dx dy
    lassign [route_points::centre $iterms] lx ly
    set length_um [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
    if { $length_um < $min_um } {
      lappend left [format "%s (%.1f um from its driver)" $net_name $length_um]
      continue
    }
    set at [route_points::route_point $net $boxes $dbu $dx $dy $lx $ly]
    if { $at eq "" } {
      lappend left "$net_name (no free point on its guides)"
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
    puts [format "slew route pads %s: %s, %d pins, %.1f um, repeater at (%.1f, %.1f) um" $prefix $net_name \
      [llength $iterms] $length_um [expr {[lindex $at 0] / double($dbu)}] \
      [expr {[lindex $at 1] / double($dbu)}]]
    incr buffers
  }
  puts "slew route pads $prefix: $checked pins with a limit over $limit_ps ps, $slice_pins block input pins over it,\
    [dict size $nets] nets, $passed with a cell of this round, $buffers repeaters, [llength $left] nets left"
  foreach entry $left {
    puts "slew route pads $prefix: left $entry"
  }
  return $buffers
}

# CLOCK BUFFERS MOVED TOWARDS THEIR LOADS
# On the same build the global route's repair had put max_length20819, a BUFx6f on the clk_fabric
# branch clknet_3_0_0_clk_fabric_regs, beside its parent at (278.6, 221.7) um, while its three
# registers in u_reg_mirror stand 66 to 134 um away: their clock pins read 111.5 ps of slew at SS
# and 103.3 ps at TT against sign-off's 60 ps, and the buffer is SLVT already, so the timing round's
# swap cannot help. A buffer that drives a register clock pin over limit_ps (the greatest over the
# loaded corners) moves to the centre of its loads' bounding box, where its farthest load is nearest,
# if that brings its farthest load more than min_um nearer; the longer wire then lies on its input,
# driven by the tree's own buffer (on that build a net with no register on it: its other loads are
# a buffer and a load cell, and the timing round reads the slew of any register there). Where that
# centre is inside a block (and more than 3 um from a free point), the buffer goes to its output
# net's route point between its parent and its loads instead. A first build of 9101727, with the
# route point alone, left max_length20819 at (307.3, 248.8) um, still 53.8 um from the centre of its
# loads and its registers over 58 ps at SS.
# Returns a dict of the moved buffers (name to instance); the caller removes the wires of their
# nets, leaves them out of the lock and legalises them with the pads.
proc clock_moves { block { limit_ps 58.0 } { min_um 30.0 } } {
  set dbu [$block getDbUnitsPerMicron]
  set boxes [route_points::block_boxes $block]
  set buffers {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || [string match *INF* $slew] || $slew <= $limit_ps } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set driver [route_points::driver_of [$iterm getNet]]
    if { $driver ne "NULL" } {
      dict set buffers [[$driver getInst] getName] [$driver getInst]
    }
  }
  set moved {}
  set left {}
  dict for {name inst} $buffers {
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] || $input eq "NULL" || $output eq "NULL" \
           || [$input getNet] eq "NULL" || [$output getNet] eq "NULL" } {
      lappend left "$name (not a buffer)"
      continue
    }
    set parent [route_points::driver_of [$input getNet]]
    if { $parent eq "NULL" } {
      lappend left "$name (no parent driver)"
      continue
    }
    set loads {}
    foreach load [[$output getNet] getITerms] {
      if { ![$load isOutputSignal] } {
        lappend loads $load
      }
    }
    lassign [$parent getAvgXY] found px py
    lassign [$output getAvgXY] found bx by
    lassign [route_points::centre $loads] lx ly
    set points {}
    foreach load $loads {
      lappend points [lrange [$load getAvgXY] 1 2]
    }
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set cx [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set cy [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    set far_now 0
    set far_centre 0
    foreach point $points {
      lassign $point x y
      set far_now [expr {max($far_now, abs($x - $bx) + abs($y - $by))}]
      set far_centre [expr {max($far_centre, abs($x - $cx) + abs($y - $cy))}]
    }
    set far_um [expr {$far_now / double($dbu)}]
    set gain_um [expr {($far_now - $far_centre) / double($dbu)}]
    if { $gain_um <= $min_um } {
      lappend left [format "%s (farthest load %.1f um, %.1f um nearer from the centre)" $name $far_um $gain_um]
      continue
    }
    set at [route_points::free_point $boxes $dbu $cx $cy]
    if { $at eq "" } {
      set at [route_points::route_point [$output getNet] $boxes $dbu $px $py $lx $ly]
    }
    if { $at eq "" } {
      lappend left "$name (no free point at its loads' centre or on its guides)"
      continue
    }
    $inst setLocation {*}$at
    $inst setPlacementStatus PLACED
    dict set moved $name $inst
    puts [format "clock moves: %s, %d loads, the farthest %.1f um away, from (%.1f, %.1f) to (%.1f, %.1f) um" $name \
      [llength $loads] $far_um [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] \
      [expr {[lindex $at 0] / double($dbu)}] [expr {[lindex $at 1] / double($dbu)}]]
  }
  puts "clock moves: [dict size $buffers] drivers of register clock pins over $limit_ps ps,\
    [dict size $moved] moved, [llength $left] left"
  foreach entry $left {
    puts "clock moves: left $entry"
  }
  return $moved
}
