set corner $::env(VIEW_CORNER)
set libraries $::env([string toupper $corner]_LIB_FILES)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# The views come from the routed slice, so the tree is built and its latency goes into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if { $::env(VIEW_SPEF) ne "" } {
  read_spef $::env(VIEW_SPEF)
} else {
  # Early views: wire parasitics estimated from placement, as the flow does before routing.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# write_timing_model folds source latency into every arc, so it is cleared first.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name srs_slice_$corner $::env(VIEW_DIR)/srs_slice_$corner.lib

# ABSTRACT
# M1 to M5 are blocked whole. M6 carries the slice's supply straps (its VDD and VSS pins) and a few
# signal wires only, so the abstract blocks just the shapes that the slice has there: the top routes
# its horizontal wires on the rest of M6 over the slice instead of crowding them into the 10 um
# channels. The slice's flow and any ECO on it may remove M6 wires but must add none (slice_eco.tcl
# routes on M2 to M5), so that these shapes stay a superset of the layout's.
proc obs_layer_lines { file layer } {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set in_obs 0
  set found -1
  set result {}
  foreach line $lines {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name] } {
      set found [expr {$name eq $layer}]
    } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
      break
    } elseif { $found == 1 } {
      lappend result $line
    }
  }
  if { $found == -1 || [llength $result] == 0 } {
    error "slice_views.tcl: no $layer obstruction in $file"
  }
  return $result
}

if { $corner eq "slow" } {
  set lef $::env(VIEW_DIR)/srs_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef.whole
  write_abstract_lef $lef.shapes
  set m6_shapes [obs_layer_lines $lef.shapes M6]
  set m6_whole [obs_layer_lines $lef.whole M6]
  if { [llength $m6_whole] != 1 } {
    error "slice_views.tcl: expected one M6 rectangle in the bloated abstract, found [llength $m6_whole]"
  }
  set channel [open $lef.whole]
  set text [read $channel]
  close $channel
  set at [string first "    LAYER M6 ;\n[lindex $m6_whole 0]\n" $text]
  if { $at < 0 } {
    error "slice_views.tcl: M6 obstruction of $lef.whole not found as written"
  }
  set end [expr {$at + [string length "    LAYER M6 ;\n[lindex $m6_whole 0]\n"]}]
  set text "[string range $text 0 [expr {$at - 1}]]    LAYER M6 ;\n[join $m6_shapes "\n"]\n[string range $text $end end]"
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  file delete $lef.whole $lef.shapes
  puts "slice_views: abstract blocks M1 to M5 whole and [llength $m6_shapes] M6 rectangles"
}
