source [file join [file dirname [info script]] top_geometry.tcl]

set block [ord::get_db_block]

proc instances_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend found $inst
    }
  }
  return $found
}

proc fix_macro { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [chest::dbu $x] [chest::dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-4s %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# SLICES
# The slice index is the first number in the instance name, so slice s lands in slot s whatever the
# generate block is called. Every slice stays R0, so one hardened layout serves all eight.
set slices {}
foreach inst [instances_of srs_slice] {
  set index [lindex [regexp -all -inline {\d+} [$inst getName]] 0]
  dict set slices $index $inst
}
if { [lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7} } {
  error "top_macros.tcl: expected slices 0 to 7, found [dict keys $slices]"
}
dict for {index inst} $slices {
  lassign [lindex $chest::slots $index] x y
  fix_macro $inst $x $y R0
}

# MATRIX SRAMS
# Both stand R0 at the east end of the hub with their pins facing west (chest::sram_slots).
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of fakeram7_256x256]]
if { [llength $srams] != 2 } {
  error "top_macros.tcl: expected two fakeram7_256x256, found [llength $srams]"
}
set sram_master [chest::find_master fakeram7_256x256]
foreach sram $srams slot [chest::sram_slots [chest::um [$sram_master getWidth]] [chest::um [$sram_master getHeight]]] {
  fix_macro $sram {*}$slot
}
