# PRE_DETAIL_ROUTE_TCL of the top: the matrix SRAMs' pin access before detailed routing.
#
# 1. Each SRAM stands where chest::sram_slots puts it (top_geometry.tcl). A database whose floorplan
#    predates the SRAMs' offsets (10 nm east for the west one, 30 nm west for the east one, 2 nm down
#    onto the M4 grid for both) gets them here: the macro moves, its supply vias stay on the M5 straps
#    that cross its 96 nm M4 bars, and its pins move by those few nanometres within their guides'
#    GCells.
# 2. The core grid's M5 straps leave the SRAMs' pin-side halos (top_sram_strip.tcl), and its M5 straps
#    and M6 stripes a strip in front of each slice's pin edge (top_slice_strip.tcl).
# 3. No M3 or M5 track crosses an SRAM pin, the nearest M5 track on the pin's open side is at least
#    20 nm off it, and every pin is centred on an M4 track (the reasons are in top_geometry.tcl); the
#    stage stops otherwise.
source [file join [file dirname [info script]] top_geometry.tcl]

namespace eval sram_access {

  proc tracks_near { block layer_name lo hi } {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if { $grid eq "NULL" || [$grid getNumGridPatternsX] == 0 } {
      error "top_sram_access.tcl: no vertical tracks on $layer_name"
    }
    set near {}
    for { set i 0 } { $i < [$grid getNumGridPatternsX] } { incr i } {
      lassign [$grid getGridPatternX $i] origin count step
      set first [expr {max(0, int(ceil(double($lo - $origin) / $step)))}]
      for { set k $first } { $k < $count } { incr k } {
        set x [expr {$origin + $k * $step}]
        if { $x > $hi } {
          break
        }
        if { $x >= $lo } {
          lappend near $x
        }
      }
    }
    return $near
  }

  # Distance in database units from the centre of a pin's y span to the nearest M4 track.
  proc m4_offset { block box } {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    if { $grid eq "NULL" || [$grid getNumGridPatternsY] == 0 } {
      error "top_sram_access.tcl: no horizontal tracks on M4"
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best ""
    for { set i 0 } { $i < [$grid getNumGridPatternsY] } { incr i } {
      lassign [$grid getGridPatternY $i] origin count step
      set k [expr {round(($centre - $origin) / double($step))}]
      set k [expr {min(max($k, 0), $count - 1)}]
      set offset [expr {abs($centre - ($origin + $k * $step))}]
      if { $best eq "" || $offset < $best } {
        set best $offset
      }
    }
    return $best
  }

  variable open_side_clearance 20

  proc run { block } {
    set srams {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq "fakeram7_256x256" } {
        lappend srams $inst
      }
    }
    set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
    if { [llength $srams] != 2 } {
      error "top_sram_access.tcl: expected two fakeram7_256x256, found [llength $srams]"
    }
    set master [[lindex $srams 0] getMaster]
    set slots [chest::sram_slots [chest::um [$master getWidth]] [chest::um [$master getHeight]]]
    foreach sram $srams slot $slots {
      lassign $slot x y orient
      if { [$sram getOrient] ne $orient } {
        error "top_sram_access.tcl: [$sram getName] is [$sram getOrient], its slot is $orient"
      }
      lassign [$sram getLocation] old_x old_y
      set new_x [chest::dbu $x]
      set new_y [chest::dbu $y]
      if { $new_x != $old_x || $new_y != $old_y } {
        if { abs($new_x - $old_x) > 100 || abs($new_y - $old_y) > 100 } {
          error "top_sram_access.tcl: [$sram getName] at ($old_x $old_y), its slot at ($new_x $new_y)"
        }
        $sram setPlacementStatus PLACED
        $sram setLocation $new_x $new_y
        $sram setPlacementStatus FIRM
        puts "top_sram_access: [$sram getName] moved [expr {$new_x - $old_x}] nm east and [expr {$new_y - $old_y}] nm north to its slot"
      } else {
        puts "top_sram_access: [$sram getName] in its slot"
      }
    }

    source [file join [file dirname [info script]] top_sram_strip.tcl]
    source [file join [file dirname [info script]] top_slice_strip.tcl]

    set crossed 0
    foreach sram $srams {
      set pins 0
      set open_east [expr {[$sram getOrient] in {MY R180}}]
      foreach iterm [$sram getITerms] {
        if { [$iterm getSigType] in {POWER GROUND} } {
          continue
        }
        set box [$iterm getBBox]
        incr pins
        foreach layer {M3 M5} {
          foreach x [tracks_near $block $layer [$box xMin] [$box xMax]] {
            incr crossed
            if { $crossed <= 10 } {
              puts "top_sram_access: $layer track x = $x nm across [$sram getName]/[[$iterm getMTerm] getName] ([$box xMin] to [$box xMax])"
            }
          }
        }
        variable open_side_clearance
        if { $open_east } {
          set near [tracks_near $block M5 [$box xMax] [expr {[$box xMax] + $open_side_clearance - 1}]]
        } else {
          set near [tracks_near $block M5 [expr {[$box xMin] - $open_side_clearance + 1}] [$box xMin]]
        }
        foreach x $near {
          incr crossed
          if { $crossed <= 10 } {
            puts "top_sram_access: M5 track x = $x nm under $open_side_clearance nm off the open side of [$sram getName]/[[$iterm getMTerm] getName] ([$box xMin] to [$box xMax])"
          }
        }
        set offset [m4_offset $block $box]
        if { $offset > 0 } {
          incr crossed
          if { $crossed <= 10 } {
            puts "top_sram_access: [$sram getName]/[[$iterm getMTerm] getName] ([$box yMin] to [$box yMax]) centred $offset nm off the nearest M4 track"
          }
        }
      }
      puts "top_sram_access: [$sram getName]: $pins signal pins checked"
    }
    if { $crossed > 0 } {
      error "top_sram_access.tcl: $crossed SRAM pin faults: M3 or M5 tracks across pins or too near their open side, or pins off the M4 tracks"
    }
    puts "top_sram_access: no M3 or M5 track across an SRAM pin, none within $open_side_clearance nm of its open side, every pin on an M4 track"
  }
}

sram_access::run [ord::get_db_block]
