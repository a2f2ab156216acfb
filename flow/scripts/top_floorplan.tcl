source [file join [file dirname [info script]] top_geometry.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
lassign $chest::notch notch_x0 notch_y0 notch_x1 notch_y1
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# NOTCH KEEP-OUT
# The uplink FFT owns the notch on every layer, so it gets a hard placement blockage and a routing
# obstruction on M1 to M9. The power grid reads the obstructions and leaves the notch bare.
# The placement blockage and the rows stop a further notch_gap short of the notch's west and south
# edges: with cells abutting the west edge, the router left three M2 spacing markers between their
# pins' wires and the obstruction, through all of its rounds.
set gap_x0 [expr {$notch_x0 - $chest::notch_gap}]
set gap_y0 [expr {$notch_y0 - $chest::notch_gap}]
set keepout [odb::dbBlockage_create $block \
  [chest::dbu $gap_x0] [chest::dbu $gap_y0] [chest::dbu $notch_x1] [chest::dbu $notch_y1]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [chest::dbu $notch_x0] [chest::dbu $notch_y0] [chest::dbu $notch_x1] [chest::dbu $notch_y1]
}

# ROWS
# Rows that reach into the notch or its gap are cut back to the gap's west edge, so that no tap or
# filler lands there.
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= [chest::dbu $gap_y0] || [$box yMin] >= [chest::dbu $notch_y1] } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr {([chest::dbu $gap_x0] - $origin_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
  incr cut
}
puts "Rows cut back at the notch: $cut"

# SCAN FLOPS
# Every flop becomes a scan flop before placement. The synthesized clock gates take scan_en as their
# test enable. The slice clock gates keep scan_mode, which holds each slice's clock on in every test mode.
proc tied_low { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

puts "Scan flops: [replace_scan_flops $block]"
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm SE]
  set tie [$pin getNet]
  if { $tie eq "NULL" || ![tied_low $tie] } {
    continue
  }
  $pin disconnect
  $pin connect [scan_enable_net $block]
  remove_idle_tie $tie
  incr gates
}
puts "Synthesized clock gates on scan_en: $gates"

source [file join [file dirname [info script]] top_pins.tcl]
