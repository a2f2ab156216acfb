# Clears the core grid's M5 straps and M6 stripes out of a strip in front of each slice's pin edge.
#
# The slice's signal pins are 24 nm M5 bars on its north edge, and a net leaves its pin on M5 into the
# channel before it can change layer. The core grid's M6 stripes fall every 5.4 um from the core's
# origin, so where they fall depends on the slice row: above the second row's slices a VSS stripe
# began 99 nm north of the pin edge, the M5 straps started on it, and a net whose pin lay within the
# wide-metal spacing of a strap had 99 nm to leave that track. The detailed route on the clock-stage
# database (64 rounds) ended with 6 violations, all of them there (M5 spacing and shorts to VSS,
# two M6 shorts between neighbouring pin nets). Above the first row the nearest stripe stands 2.0 um
# off and above the third 3.6 um, and no violation was left at either.
#
# The strip is the slice's width times 1.5 um beyond each edge that carries signal pins: between the
# 0.099 um that failed and the 2.0 um that routed clean, and inside the 2 um row halo
# (MACRO_ROWS_HALO_Y), so it holds no standard-cell row and the M5 and M6 pieces there feed no rail.
# M5 straps that cross it are cut at its ends, M6 stripes that touch it lose the piece inside the
# slice's width, and vias on M5 or M6 inside it are removed. Pieces shorter than stub_min are
# dropped.
#
# Sourced after pdngen (top_pdn_post.tcl) and again before detailed routing (top_sram_access.tcl),
# where it finds nothing left to clear on a database built by the current floorplan stage.

namespace eval slice_strip {
  variable depth_um 1.5
  variable stub_min_um 0.5

  proc overlaps { box x0 y0 x1 y1 } {
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
  }

  proc via_layers { box } {
    set via [$box getTechVia]
    if { $via eq "NULL" } {
      set via [$box getBlockVia]
    }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
  }

  # Returns the strips as {x0 y0 x1 y1 label} in database units, one per slice edge with signal pins.
  proc strips { block } {
    variable depth_um
    set dbu [$block getDefUnits]
    set halo [expr {round($depth_um * $dbu)}]
    set result {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] ne "srs_slice" } {
        continue
      }
      set box [$inst getBBox]
      set edges {}
      foreach iterm [$inst getITerms] {
        if { [$iterm getSigType] in {POWER GROUND} } {
          continue
        }
        set pin [$iterm getBBox]
        if { [$pin yMax] == [$box yMax] } { dict set edges north 1 }
        if { [$pin yMin] == [$box yMin] } { dict set edges south 1 }
        if { [$pin xMin] == [$box xMin] } { dict set edges west 1 }
        if { [$pin xMax] == [$box xMax] } { dict set edges east 1 }
      }
      if { [dict size $edges] == 0 } {
        error "top_slice_strip.tcl: [$inst getName] has no signal pin on its outline"
      }
      foreach edge [dict keys $edges] {
        switch $edge {
          north { lappend result [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}] "[$inst getName] $edge"] }
          south { lappend result [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin] "[$inst getName] $edge"] }
          west  { lappend result [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax] "[$inst getName] $edge"] }
          east  { lappend result [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax] "[$inst getName] $edge"] }
        }
      }
    }
    return $result
  }

  # Cuts one strap or stripe at the strip: along y for a vertical shape, along x for a horizontal one.
  proc cut { swire box sx0 sy0 sx1 sy1 stub_min } {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set layer [$box getTechLayer]
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    if { $y1 - $y0 > $x1 - $x0 } {
      if { $sy0 - $y0 >= $stub_min } {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $sy0 $type
      }
      if { $y1 - $sy1 >= $stub_min } {
        odb::dbSBox_create $swire $layer $x0 $sy1 $x1 $y1 $type
      }
    } else {
      if { $sx0 - $x0 >= $stub_min } {
        odb::dbSBox_create $swire $layer $x0 $y0 $sx0 $y1 $type
      }
      if { $x1 - $sx1 >= $stub_min } {
        odb::dbSBox_create $swire $layer $sx1 $y0 $x1 $y1 $type
      }
    }
  }

  proc clear { block } {
    variable stub_min_um
    set dbu [$block getDefUnits]
    set stub_min [expr {round($stub_min_um * $dbu)}]
    set strips [strips $block]
    set cut_shapes 0
    set cut_vias 0
    foreach strip $strips {
      lassign $strip sx0 sy0 sx1 sy1 label
      set strip_shapes 0
      foreach net [$block getNets] {
        if { ![$net isSpecial] } {
          continue
        }
        foreach swire [$net getSWires] {
          set shapes {}
          set vias {}
          foreach box [$swire getWires] {
            if { ![overlaps $box $sx0 $sy0 $sx1 $sy1] } {
              continue
            }
            if { [$box isVia] } {
              set layers [via_layers $box]
              if { "M5" in $layers || "M6" in $layers } {
                lappend vias $box
              }
            } elseif { [[$box getTechLayer] getName] in {M5 M6} } {
              lappend shapes $box
            }
          }
          foreach box $shapes {
            cut $swire $box $sx0 $sy0 $sx1 $sy1 $stub_min
            incr strip_shapes
          }
          foreach via $vias {
            odb::dbSBox_destroy $via
            incr cut_vias
          }
        }
      }
      incr cut_shapes $strip_shapes
      if { $strip_shapes > 0 } {
        puts [format "top_slice_strip: %s pin strip (%.3f to %.3f um), %d M5 or M6 shapes cut" $label \
          [expr {$sy0 / double($dbu)}] [expr {$sy1 / double($dbu)}] $strip_shapes]
      }
    }
    puts "top_slice_strip: cut $cut_shapes M5 or M6 shapes and removed $cut_vias vias on M5 or M6 in [llength $strips] slice pin strips"
  }
}

slice_strip::clear [ord::get_db_block]
