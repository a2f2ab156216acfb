# Clears the core grid's M5 straps out of the row halo on the pin side of each top-level SRAM.
#
# The fakeram's pins are 24 nm M4 squares on one edge, and its M4 obstruction covers the whole macro,
# so each pin is left on M4 into the 2 um halo (MACRO_ROWS_HALO_X), where wires climb to M5 to change
# track. The M5 straps run at a 5.4 um pitch from the core's origin, so where they fall depends on the
# macro's x: beside the mirrored west SRAM a VSS and a VDD strap stood 0.57 to 0.88 um from its pin
# edge, where they feed no rail (the rows start at the halo's edge) and take M5 tracks from the pins.
# Clearing them alone did not end the detailed router's DRT-0255 on that SRAM's pins; the cause was the
# tracks across its pin column (top_geometry.tcl, chest::sram_slots). The straps stay cleared.
#
# Sourced after pdngen (top_pdn_post.tcl) and again before detailed routing (top_sram_access.tcl),
# where it finds nothing left to clear on a database built by the current floorplan stage. Each M5
# strap that crosses a strip is cut at the strip's ends, together with any M5-M6 via that overlaps the
# strip; the pieces above and below stay.

namespace eval sram_strip {
  variable halo_um 2.0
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

  # Returns the strips as {x0 y0 x1 y1} in database units, one per top-level fakeram.
  proc strips { block } {
    variable halo_um
    set dbu [$block getDefUnits]
    set halo [expr {round($halo_um * $dbu)}]
    set result {}
    foreach inst [$block getInsts] {
      if { ![string match fakeram* [[$inst getMaster] getName]] } {
        continue
      }
      set box [$inst getBBox]
      # The pins stand on the master's west edge, so on the east edge once mirrored about y.
      if { [$inst getOrient] in {MY R180} } {
        lappend result [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax] [$inst getName]]
      } elseif { [$inst getOrient] in {R0 MX} } {
        lappend result [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax] [$inst getName]]
      } else {
        error "top_sram_strip.tcl: [$inst getName] has orientation [$inst getOrient], not handled"
      }
    }
    return $result
  }

  proc clear { block } {
    variable stub_min_um
    set dbu [$block getDefUnits]
    set stub_min [expr {round($stub_min_um * $dbu)}]
    set strips [strips $block]
    if { [llength $strips] == 0 } {
      error "top_sram_strip.tcl: no top-level SRAM found"
    }
    set cut_straps 0
    set cut_vias 0
    foreach strip $strips {
      lassign $strip sx0 sy0 sx1 sy1 name
      foreach net [$block getNets] {
        if { ![$net isSpecial] } {
          continue
        }
        foreach swire [$net getSWires] {
          set straps {}
          set vias {}
          foreach box [$swire getWires] {
            if { ![overlaps $box $sx0 $sy0 $sx1 $sy1] } {
              continue
            }
            if { [$box isVia] } {
              if { "M5" in [via_layers $box] } {
                lappend vias $box
              }
            } elseif { [[$box getTechLayer] getName] eq "M5" } {
              lappend straps $box
            }
          }
          foreach strap $straps {
            set x0 [$strap xMin]
            set x1 [$strap xMax]
            set y0 [$strap yMin]
            set y1 [$strap yMax]
            if { $y1 - $y0 < $x1 - $x0 } {
              error "top_sram_strip.tcl: M5 shape of [$net getName] at ($x0 $y0 $x1 $y1) is not a vertical strap"
            }
            set lo $sy0
            set hi $sy1
            foreach via $vias {
              if { [$via xMax] > $x0 && [$via xMin] < $x1 } {
                set lo [expr {min($lo, [$via yMin])}]
                set hi [expr {max($hi, [$via yMax])}]
              }
            }
            set layer [$strap getTechLayer]
            set type [$strap getWireShapeType]
            odb::dbSBox_destroy $strap
            incr cut_straps
            if { $lo - $y0 >= $stub_min } {
              odb::dbSBox_create $swire $layer $x0 $y0 $x1 $lo $type
            }
            if { $y1 - $hi >= $stub_min } {
              odb::dbSBox_create $swire $layer $x0 $hi $x1 $y1 $type
            }
          }
          foreach via $vias {
            odb::dbSBox_destroy $via
            incr cut_vias
          }
        }
      }
      puts "top_sram_strip: $name pin-side strip ([expr {$sx0 / double($dbu)}] to [expr {$sx1 / double($dbu)}] um)"
    }
    puts "top_sram_strip: cut $cut_straps M5 straps and removed $cut_vias vias on M5 in [llength $strips] strips"
  }
}

sram_strip::clear [ord::get_db_block]
