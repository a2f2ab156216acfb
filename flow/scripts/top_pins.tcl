set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign $chest::notch notch_x0 notch_y0
set pin_length 0.3

# Spreads the named ports over the given layers in turn, two tracks apart on each, centred at centre
# along an edge. side names the way the edge faces out of the L: west, south or east and north for the
# notch's edges. Pins are fixed, so the pin placer leaves them alone.
proc place_pin_group { names side edge centre layers } {
  upvar block block tech tech pin_length pin_length
  set count [llength $names]
  set layer_count [llength $layers]
  for {set k 0} {$k < $layer_count} {incr k} {
    set layer [$tech findLayer [lindex $layers $k]]
    set grid [$block findTrackGrid $layer]
    if { $side in {west east} } {
      lassign [$grid getGridPatternY 0] offset lines step
    } else {
      lassign [$grid getGridPatternX 0] offset lines step
    }
    set offset [chest::um $offset]
    set pitch [expr {2 * [chest::um $step]}]
    set width [chest::um [$layer getWidth]]
    set mine {}
    for {set i $k} {$i < $count} {incr i $layer_count} {
      lappend mine [lindex $names $i]
    }
    set start [expr {$centre - $pitch * ([llength $mine] - 1) / 2.0}]
    set start [expr {$offset + $pitch / 2 * round(($start - $offset) / ($pitch / 2.0))}]
    set position $start
    foreach name $mine {
      set port [$block findBTerm $name]
      if { $port eq "NULL" } {
        error "top_pins.tcl: no port $name"
      }
      set pin [odb::dbBPin_create $port]
      set low [expr {$position - $width / 2}]
      set high [expr {$position + $width / 2}]
      switch $side {
        west  { set box [list 0 $low $pin_length $high] }
        south { set box [list $low 0 $high $pin_length] }
        east  { set box [list [expr {$edge - $pin_length}] $low $edge $high] }
        north { set box [list $low [expr {$edge - $pin_length}] $high $edge] }
      }
      lassign $box x0 y0 x1 y1
      odb::dbBox_create $pin $layer [chest::dbu $x0] [chest::dbu $y0] [chest::dbu $x1] [chest::dbu $y1]
      $pin setPlacementStatus FIRM
      set position [expr {$position + $pitch}]
    }
  }
}

proc stream_ports { stream } {
  set names [list "fft_valid\[$stream\]"]
  foreach {bus width} {fft_iq 32 fft_antenna 3 fft_hop 2 fft_comb 9} {
    for {set i 0} {$i < $width} {incr i} {
      lappend names "$bus\[[expr {$stream * $width + $i}]\]"
    }
  }
  return $names
}

proc port_names { pattern } {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$port getName]] && [$port getSigType] ni {POWER GROUND} } {
      lappend names [$port getName]
    }
  }
  return [lsort -dictionary $names]
}

# SAMPLE STREAMS
# Streams 0 to 3 feed rows 3 and 2 of the west arm and enter on the notch's west edge, at the mouths of
# the north margin and of the row 2 channel. Streams 4 to 7 enter on its south edge into the hub: 4 and
# 5 at the corner next to the corridor, 6 and 7 over the south arm slices that they feed.
set row_y $chest::row_y
set north_mouth [expr {([lindex $row_y 2] + $chest::slice_height + $chest::die_height) / 2}]
set row2_mouth [expr {[lindex $row_y 2] - $chest::channel / 2}]
place_pin_group [concat [stream_ports 0] [stream_ports 1]] east $notch_x0 $north_mouth {M4 M6}
place_pin_group [concat [stream_ports 2] [stream_ports 3]] east $notch_x0 $row2_mouth {M4 M6}

place_pin_group [concat [stream_ports 4] [stream_ports 5]] north $notch_y0 [expr {$notch_x0 + 12}] {M5 M7}
foreach stream {6 7} column {0 1} {
  set centre [expr {[lindex $chest::south_x $column] + $chest::slice_width / 2}]
  place_pin_group [stream_ports $stream] north $notch_y0 $centre {M5 M7}
}

# SCAN CHAINS THROUGH THE WEST ARM
# Chains 4s to 4s+3 run through slice s. Those of the west arm enter and leave on the west edge at the
# strip above their row, so that no scan wire crosses the die.
proc chain_ports { first_slice } {
  set names {}
  for {set chain [expr {4 * $first_slice}]} {$chain < 4 * $first_slice + 8} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
set west_north [expr {([lindex $row_y 2] + $chest::slice_height + $chest::die_height) / 2}]
place_pin_group [chain_ports 0] west 0 $west_north {M4 M6}
place_pin_group [chain_ports 2] west 0 $row2_mouth {M4 M6}

# TAP STREAM
# The merge's last stage sits at the west end of the row 1 channel, where the taps leave. The chains of
# slices 4 and 5 share that channel.
set row1_mouth [expr {[lindex $row_y 1] - $chest::channel / 2}]
place_pin_group [concat [port_names tap_*] [chain_ports 4]] west 0 $row1_mouth {M4 M6}

# CORE CLOCK
# clk_core enters on the notch's west edge beside the row 2 streams, where the clock trunk starts: the
# far slices and the hub's east end are all about 450 um from that point (top_clock_trunk.tcl).
place_pin_group {clk_core} east $notch_x0 [expr {$row2_mouth - 4.0}] {M6}

# AHB, FABRIC CLOCK AND RESETS
# They enter at the foot of the channel between the two arms and climb it to the corridor and the hub.
set arms_foot [expr {($chest::arm_east + [lindex $chest::south_x 0]) / 2}]
place_pin_group [concat {clk_fabric rst_core_n rst_fabric_n} [port_names ahb_*]] south 0 $arms_foot {M5 M7}

# SCAN
set south_foot [expr {([lindex $chest::south_x 0] + $chest::slice_width + [lindex $chest::south_x 1]) / 2}]
set south_scan {scan_en scan_mode}
for {set chain 24} {$chain < 38} {incr chain} {
  lappend south_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_group $south_scan south 0 $south_foot {M5 M7}

set loose {}
foreach port [$block getBTerms] {
  if { [$port getSigType] ni {POWER GROUND} && [llength [$port getBPins]] == 0 } {
    lappend loose [$port getName]
  }
}
if { [llength $loose] } {
  error "top_pins.tcl: ports without a place: $loose"
}
