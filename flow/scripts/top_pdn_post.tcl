# Removes the blockages that top_pdn.tcl put over each slice's outline for pdngen, so that the top's
# signals can use M6 over the slices. Each slice must lose exactly its four.
set block [ord::get_db_block]
set outlines {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "srs_slice" } {
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if { $layer eq "NULL" || [$layer getName] ni {M1 M2 M5 M6} } {
    continue
  }
  if { [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $outlines } {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if { $removed != 4 * [llength $outlines] } {
  error "top_pdn_post.tcl: removed $removed slice blockages, expected [expr {4 * [llength $outlines]}]"
}
puts "top_pdn_post: removed the $removed grid blockages over [llength $outlines] slices"

# The core grid's M5 straps leave the pin-side halo of each top-level SRAM (see top_sram_strip.tcl).
source [file join [file dirname [info script]] top_sram_strip.tcl]

# The core grid's M5 straps and M6 stripes leave a strip in front of each slice's pin edge (see
# top_slice_strip.tcl).
source [file join [file dirname [info script]] top_slice_strip.tcl]
