# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SLICE AREAS
# The slice's abstract blocks M1 to M5 whole but only its own shapes on M6, so that the top can route
# over it there. pdngen would then run the top's M6 straps across the slices between the slice's own,
# and M5 straps a micron into their outlines. Each slice's outline is blocked on M1, M2, M5 and M6
# while the grid is built; top_pdn_post.tcl removes these blockages after pdngen.
set pdn_block [ord::get_db_block]
set pdn_tech [[ord::get_db] getTech]
foreach inst [$pdn_block getInsts] {
  if { [[$inst getMaster] getName] ne "srs_slice" } {
    continue
  }
  set box [$inst getBBox]
  foreach layer {M1 M2 M5 M6} {
    odb::dbObstruction_create $pdn_block [$pdn_tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# STANDARD CELL GRID
# Rails and the M5 and M6 straps serve the channels, the corridor and the hub. Over a slice they stop at
# its outline.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 runs north-south over the whole L and is the only power layer over a slice, so its straps stay
# narrow enough to leave most M7 tracks there for the top's signals.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.0

# BUMP MESH
# M8 and M9 carry nothing but power. A VDD and a VSS strap every 10 um put at least one strap of each
# net under every 16 um bump pad. The widths come from the drop run on the grid alone.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays between M6 and M7 and between M8 and M9 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The slice brings VDD and VSS as M6 straps across its width. The top's M7 straps land on them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells srs_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# MATRIX SRAMS
# The fakeram brings VDD and VSS as M4 bars, reached from the M5 straps that cross it.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}
