# Every position of the L follows from the die, the slice outline and the margins below, so the same
# numbers serve the floorplan, macro placement, pins, power grid and the drop run.
namespace eval chest {
  variable channel 9.99          ;# between slices, at most 10 um
  variable edge 2.16             ;# die edge to the nearest slice
  variable margin 10.0           ;# north margin and west arm to notch
  variable hub_height 100.0
  variable corridor 30.0         ;# west arm to hub
  variable sram_gap 15.0         ;# readout channel in front of the east matrix SRAM's pins
  variable notch_gap 0.54        ;# cell-free strip along the notch's west and south edges (2 rows)

  proc find_master { name } {
    foreach lib [[ord::get_db] getLibs] {
      set master [$lib findMaster $name]
      if { $master ne "NULL" } {
        return $master
      }
    }
    error "top_geometry.tcl: no master $name"
  }

  proc um { dbu } {
    return [ord::dbu_to_microns $dbu]
  }

  proc dbu { microns } {
    return [ord::microns_to_dbu $microns]
  }

  variable block [ord::get_db_block]
  variable die [$block getDieArea]
  variable die_width [um [$die dx]]
  variable die_height [um [$die dy]]

  variable slice_master [find_master srs_slice]
  variable slice_width [um [$slice_master getWidth]]
  variable slice_height [um [$slice_master getHeight]]

  # Slice pins sit on the slice's own M5 tracks, so every slice keeps a whole number of M5 pitches from
  # the first column. A slice 6 nm off the top's tracks left a pin with no access point for the router.
  variable track [um [[[ord::get_db_tech] findLayer M5] getPitch]]
  proc on_track { x } {
    variable edge
    variable track
    return [expr {$edge + $track * floor(($x - $edge) / $track + 1e-6)}]
  }

  # WEST ARM
  # Two columns of three rows. Row 1 stands on the south edge, row 3 under the north margin.
  variable column_x [list $edge [on_track [expr {$edge + $slice_width + $channel}]]]
  variable row_y [list $edge \
    [expr {$edge + $slice_height + $channel}] \
    [expr {$edge + 2 * ($slice_height + $channel)}]]
  variable arm_east [expr {[lindex $column_x 1] + $slice_width}]
  variable north_margin [expr {$die_height - [lindex $row_y 2] - $slice_height}]

  # NOTCH
  # The uplink FFT's quarter. Its south edge is the top of the hub, which sits over the row 1 channel.
  variable hub_y [lindex $row_y 1]
  variable notch [list [expr {$arm_east + $margin}] [expr {$hub_y + $hub_height}] $die_width $die_height]

  # SOUTH ARM
  # Two slices on the south edge east of the west arm, one channel apart from it and from each other.
  variable south_x [list [on_track [expr {$arm_east + $channel}]] \
    [on_track [expr {$arm_east + 2 * $channel + $slice_width}]]]

  # HUB
  # Pulled back from the west arm, leaving the corridor of top logic where the row 1 channel and the
  # notch margin meet it.
  variable hub [list [expr {$arm_east + $corridor}] $hub_y [expr {$die_width - $edge}] [expr {$hub_y + $hub_height}]]

  # Slice s goes to slot s: rows 3 and 2 of the west arm take the streams that enter on the notch's
  # west edge, row 1 and the south arm those that enter on its south edge.
  variable slots [list \
    [list [lindex $column_x 0] [lindex $row_y 2]] \
    [list [lindex $column_x 1] [lindex $row_y 2]] \
    [list [lindex $column_x 0] [lindex $row_y 1]] \
    [list [lindex $column_x 1] [lindex $row_y 1]] \
    [list [lindex $column_x 0] [lindex $row_y 0]] \
    [list [lindex $column_x 1] [lindex $row_y 0]] \
    [list [lindex $south_x 0] [lindex $row_y 0]] \
    [list [lindex $south_x 1] [lindex $row_y 0]]]

  # MATRIX SRAMS
  # Both stand R0 at the east end of the hub, so every pin face (523 pins on the west edge, M4) faces
  # west. The west SRAM's pins face the hub's logic. The east SRAM's pins face the west SRAM's back
  # across the readout channel, and its nets leave over the west SRAM on M5 and M6, which the fakeram
  # leaves free (it blocks M1 to M4 only). With the two pin faces towards each other in a 20 um channel,
  # 1,046 pins wanted about 22 um of M3 and M5 tracks and the route left 89% of its violations there.
  # The pins' place against the M3 and M5 tracks decides pin access: with an M5 or M3 track across the
  # pin column the route stopped in its first round (DRT-0255), with an M5 track 2 nm off the open side
  # three nets stayed unconnected (DRT-0206), and with the nearest M5 track 20 nm off they routed. The
  # east SRAM therefore stands 30 nm west of the hub's edge grid, and the west one a whole number of
  # 0.432 um steps (M3, M5 and site pitches) west of it, so both see the tracks alike.
  # Along y the pins (24 nm tall, 144 nm apart, the first centred 60 nm above the origin) lie on M4
  # tracks (12 nm + k 48 nm from the die's origin) only if the macro's origin is a whole number of M4
  # pitches from the die's, as in the slice. Centred in the hub at 249.650 um, every pin stood 2 nm off
  # its track, and M4's on-grid and rectangle rules then left the pin access to vias stacked at the
  # pin column: the detailed route ended its 23rd round with 2,730 violations, 99% of them on
  # sram_rdata nets at the two pin columns (M5 end-of-line keep-out 1,277).
  # top_sram_access.tcl checks the three rules before detailed routing.
  variable sram_east_shift -0.030
  variable sram_step 0.432
  variable sram_row_step 0.048
  proc sram_slots { width height } {
    variable hub
    variable sram_gap
    variable sram_east_shift
    variable sram_step
    variable sram_row_step
    lassign $hub x0 y0 x1 y1
    set y [expr {$sram_row_step * floor(($y0 + ($y1 - $y0 - $height) / 2) / $sram_row_step + 1e-6)}]
    set east_x [expr {$x1 - $width + $sram_east_shift}]
    set west_x [expr {$east_x - $sram_step * ceil(($width + $sram_gap) / $sram_step - 1e-6)}]
    return [list [list $west_x $y R0] [list $east_x $y R0]]
  }

  if { $north_margin < $margin } {
    error "top_geometry.tcl: north margin [format %.2f $north_margin] um is under $margin um"
  }
  if { [lindex $south_x 1] + $slice_width > $die_width - $edge } {
    error "top_geometry.tcl: the south arm does not fit in the die"
  }
}
