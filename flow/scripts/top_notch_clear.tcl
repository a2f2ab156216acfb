source [file join [file dirname [info script]] top_geometry.tcl]

# NOTCH CLEARANCE
# Repair buffers long wires along their straight line, and lines between the west arm and the hub cross
# the notch, so buffers land deep inside its blockage and out of the legalizer's reach. Each such cell is
# moved just past the nearer of the west and south edges of the notch's blockage, which stands
# notch_gap outside the notch itself (top_floorplan.tcl), before legalization.
set block [ord::get_db_block]
lassign $chest::notch notch_x0 notch_y0
set west [chest::dbu [expr {$notch_x0 - $chest::notch_gap}]]
set south [chest::dbu [expr {$notch_y0 - $chest::notch_gap}]]
set moved 0
foreach inst [$block getInsts] {
  if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] <= $west || [$box yMax] <= $south } {
    continue
  }
  lassign [$inst getLocation] x y
  if { [$box xMax] - $west < [$box yMax] - $south } {
    $inst setLocation [expr {$west - [$box getDX]}] $y
  } else {
    $inst setLocation $x [expr {$south - [$box getDY]}]
  }
  incr moved
}
puts "Cells moved out of the notch: $moved"

# TAP RECEIVE CLUSTER
# top_place.tcl held the tap receive registers firm through global placement. They are freed here, so
# that legalization and later repair may move them like any other cell. Macros and slices are firm too,
# and stay so: the legalizer stops on them as movable cells.
set freed 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "Tap receive cells freed: $freed"
