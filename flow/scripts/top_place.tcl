# The platform's clock wire estimate is 51 ohm/um. Clock nets are routed on M5 (19 ohm/um), so we estimate them there.
set_wire_rc -clock -layer M5

# PIN-GROUP KEEPOUTS
# Global route overflowed (48, of which 40 in the row 1 channel over slice 5's pins) where the placer had
# filled the channel strip in front of a slice's pins. A soft blockage keeps global placement out of that
# strip, and the legalizer may still put buffers there.
set block [ord::get_db_block]
set strip [ord::microns_to_dbu 10.0]
set overhang [ord::microns_to_dbu 5.0]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "srs_slice" } {
    continue
  }
  set x0 {}
  set x1 {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$iterm getBBox]
    if { $x0 eq "" || [$box xMin] < $x0 } {
      set x0 [$box xMin]
    }
    if { $x1 eq "" || [$box xMax] > $x1 } {
      set x1 [$box xMax]
    }
  }
  set top [[$inst getBBox] yMax]
  set keepout [odb::dbBlockage_create $block [expr {$x0 - $overhang}] $top [expr {$x1 + $overhang}] [expr {$top + $strip}]]
  $keepout setSoft
  puts [format "pin keepout over %s: x %.1f to %.1f um" [$inst getName] \
    [ord::dbu_to_microns [expr {$x0 - $overhang}]] [ord::dbu_to_microns [expr {$x1 + $overhang}]]]
}

# TAP RECEIVE CLUSTER
# The tap merge's second return stage (avail_2, word_valid_2, word_data_2) feeds the receive control,
# which selects one slice's word a cycle. At placement the second stage stayed by each slice, so the
# selection crossed up to 400 um in the cycle (-255 ps at SS into the push gate, expect_first to the
# entry register's clock gate). That stage, the receive and pull-sequence registers and their clock gates
# are placed here in one box in the corridor and held fixed through global placement, so that the
# distance to each slice is split over the two return stages. The placer's region support could not
# serve (GPL-0304 on a region of 484 um2), so the box is packed row by row at legal sites, and
# top_notch_clear.tcl frees the cells again before detailed placement.
source [file join [file dirname [info script]] top_geometry.tcl]
set receive_width 22.0
set receive_fill 0.5
set receive_x0 [ord::microns_to_dbu [expr {$chest::arm_east + 3.0}]]
set receive_x1 [expr {$receive_x0 + [ord::microns_to_dbu $receive_width]}]
set receive_y0 [ord::microns_to_dbu [expr {$chest::hub_y + 12.0}]]
set receive_pattern {^u_tap_merge/(avail_2|word_valid_2|word_data_2|expect_count|expect_first|expect_second|word_index|assembly|blind|settle|credits|sequence_[a-z]+|pull_request)[\\\[$]}
set receive_cells {}
foreach inst [$block getInsts] {
  if { [regexp $receive_pattern [$inst getName]] && [[$inst getMaster] isSequential] } {
    lappend receive_cells $inst
  }
}
if { [llength $receive_cells] < 400 } {
  error "top_place.tcl: [llength $receive_cells] tap receive registers found, at least 400 expected"
}
set receive_gates {}
foreach inst $receive_cells {
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net eq "NULL" } {
    continue
  }
  foreach iterm [$clock_net getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]] && $driver ni $receive_gates } {
      lappend receive_gates $driver
    }
  }
}

# Packs the cells into rows that start in a box from y0 upwards, filling a share of each row, around
# the firm and fixed cells already there, and holds them firm. Returns the top of the last row used.
proc pack_in_box { cells x0 x1 y0 fill } {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    set box [$row getBBox]
    if { $y >= $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x1 } {
      lappend rows [list $y $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set blocked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 } {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set todo $cells
  set row_index 0
  set top $y0
  while { [llength $todo] > 0 } {
    if { $row_index >= [llength $rows] } {
      error "top_place.tcl: a packing box at ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) ran out of rows"
    }
    lassign [lindex $rows $row_index] y row
    incr row_index
    set site_width [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set row_x0 [lindex [$row getOrigin] 0]
    set x [expr {$row_x0 + $site_width * int(ceil(double($x0 - $row_x0) / $site_width))}]
    set used 0
    set budget [expr {$fill * ($x1 - $x0)}]
    while { [llength $todo] > 0 } {
      set inst [lindex $todo 0]
      set width [[$inst getMaster] getWidth]
      if { $used + $width > $budget || $x + $width > $x1 } {
        break
      }
      set clash 0
      foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if { $bx0 < $x + $width && $bx1 > $x && $by0 < $y + $height && $by1 > $y } {
          set clash $bx1
        }
      }
      if { $clash } {
        set x [expr {$row_x0 + $site_width * int(ceil(double($clash - $row_x0) / $site_width))}]
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set todo [lrange $todo 1 end]
      # one site's gap between cells
      set x [expr {$x + $width + $site_width}]
      incr used $width
    }
    set top [expr {$y + $height}]
  }
  return $top
}

set receive_top [pack_in_box [concat $receive_cells $receive_gates] $receive_x0 $receive_x1 $receive_y0 $receive_fill]
puts [format "tap receive cluster: %d registers and %d clock gates in x %.2f to %.2f, y %.2f to %.2f um" \
  [llength $receive_cells] [llength $receive_gates] [ord::dbu_to_microns $receive_x0] \
  [ord::dbu_to_microns $receive_x1] [ord::dbu_to_microns $receive_y0] [ord::dbu_to_microns $receive_top]]

# TAP FIRST RETURN STAGE
# Each slice's tap word, valid and avail land in the merge's first return stage, and its pull leaves
# from a register of the merge. At placement these registers stood by the corridor, so slice 0's tap
# word crossed about 450 um in the cycle (-147.7 ps at SS in sign-off) and the pull to slice 7 missed
# hold. They are packed into the channel in front of each slice's tap pins and held firm through
# global placement. Buffers between a pin and its register are followed.
proc tap_stage_registers { iterm } {
  set found {}
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return {}
  }
  if { [$iterm isOutputSignal] } {
    foreach load [$net getITerms] {
      if { $load eq $iterm || ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if { [$master isSequential] } {
        lappend found $inst
      } elseif { [regexp {^(BUF|HB)} [$master getName]] } {
        lappend found {*}[tap_stage_registers [$inst findITerm Y]]
      }
    }
  } else {
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if { [$master isSequential] } {
        lappend found $inst
      } elseif { [regexp {^(BUF|HB)} [$master getName]] } {
        lappend found {*}[tap_stage_registers [$inst findITerm A]]
      }
    }
  }
  return $found
}

set tap_box_width 24.0
set tap_fill 0.5
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "srs_slice" } {
    continue
  }
  set registers {}
  set pin_x0 {}
  set pin_x1 {}
  foreach iterm [$inst getITerms] {
    if { ![string match tap_* [[$iterm getMTerm] getName]] } {
      continue
    }
    foreach register [tap_stage_registers $iterm] {
      if { $register ni $registers } {
        lappend registers $register
      }
    }
    set box [$iterm getBBox]
    if { $pin_x0 eq "" || [$box xMin] < $pin_x0 } {
      set pin_x0 [$box xMin]
    }
    if { $pin_x1 eq "" || [$box xMax] > $pin_x1 } {
      set pin_x1 [$box xMax]
    }
  }
  if { [llength $registers] < 32 } {
    error "top_place.tcl: [llength $registers] tap stage registers found at [$inst getName], at least the 32 of its word expected"
  }
  set centre [expr {($pin_x0 + $pin_x1) / 2}]
  set x0 [expr {$centre - [ord::microns_to_dbu [expr {$tap_box_width / 2}]]}]
  set x1 [expr {$x0 + [ord::microns_to_dbu $tap_box_width]}]
  set y0 [expr {[[$inst getBBox] yMax] + [ord::microns_to_dbu 1.0]}]
  set top [pack_in_box $registers $x0 $x1 $y0 $tap_fill]
  puts [format "tap first stage of %s: %d registers in x %.2f to %.2f, y %.2f to %.2f um" [$inst getName] \
    [llength $registers] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns $top]]
}
