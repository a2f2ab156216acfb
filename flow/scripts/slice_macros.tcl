set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDefUnits]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]

# MACROS BY MASTER
set wide {}
set narrow {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend wide [$inst getName] }
    fakeram_256x64 { lappend narrow [$inst getName] }
  }
}
set wide [lsort -dictionary $wide]
set narrow [lsort -dictionary $narrow]
if { [llength $wide] != 4 || [llength $narrow] != 2 } {
  error "slice_macros.tcl: expected 4 fakeram_256x128 and 2 fakeram_256x64, found [llength $wide] and [llength $narrow]"
}

# The macros' pins sit on M4 tracks (0.048 um) only if the macro's origin does, and x follows the site grid.
set bottom [expr {ceil($core_bottom / 0.048 - 1e-6) * 0.048}]
set wide_width 16.72
set wide_height 84.0
set west [expr {ceil($core_left / 0.054 - 1e-6) * 0.054}]
set east [expr {floor(($core_right - $wide_width) / 0.054 + 1e-6) * 0.054}]

# SUB-BAND STACKS
# Banks 0 and 2 (quad 0) go west and banks 1 and 3 (quad 1) east, so every position read splits evenly between the stacks.
# The upper bank of each stack stands one M4 track (0.048 um) above the lower one. Abutted, the lowest
# pin of the upper bank (rd_out[0]) lies 48 nm above the lower bank's M4 blockage, and no M4 wire can
# reach it cleanly (the base route ended with its 2 violations there, and the ECO lifted the banks on
# the routed database until the floorplan did).
set stack_gap 0.048
place_macro -macro_name [lindex $wide 0] -location [list $west $bottom] -orientation MY
place_macro -macro_name [lindex $wide 2] -location [list $west [expr {$bottom + $wide_height + $stack_gap}]] -orientation MY
place_macro -macro_name [lindex $wide 1] -location [list $east $bottom] -orientation R0
place_macro -macro_name [lindex $wide 3] -location [list $east [expr {$bottom + $wide_height + $stack_gap}]] -orientation R0

# PROJECTION AND TAP STORES
# A 12 um channel keeps the lower sub-band macros' pins clear of the backs of the narrow macros.
set side_channel 12.0
set narrow_width 16.72
set narrow_west [expr {ceil(($west + $wide_width + $side_channel) / 0.054 - 1e-6) * 0.054}]
set narrow_east [expr {floor(($east - $side_channel - $narrow_width) / 0.054 + 1e-6) * 0.054}]
place_macro -macro_name [lindex $narrow 0] -location [list $narrow_west $bottom] -orientation MY
place_macro -macro_name [lindex $narrow 1] -location [list $narrow_east $bottom] -orientation R0

foreach name [concat $wide $narrow] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-60s %-4s %8.3f %8.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
}
