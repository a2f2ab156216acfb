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

# CLOCK LATENCY TO THE PORT REGISTERS
# The top's clock distribution leads each slice pin by the mean latency from that pin to the slice's
# registers on its ports, at each corner, so the figures are written beside the timing view. The clock,
# reset and scan ports reach every register and are left out.
set_propagated_clock [all_clocks]
proc port_register_walk { net direction depth } {
  set found {}
  if { $net eq "NULL" || $depth > 4 } {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { $direction eq "in" && ![$iterm isInputSignal] || $direction eq "out" && ![$iterm isOutputSignal] } {
      continue
    }
    if { [$master isSequential] } {
      lappend found [$inst getName]
    } elseif { [regexp {^(BUF|HB|INV)} [$master getName]] } {
      set next [$inst findITerm [expr {$direction eq "in" ? "Y" : "A"}]]
      lappend found {*}[port_register_walk [$next getNet] $direction [expr {$depth + 1}]]
    }
  }
  return $found
}
set port_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [regexp {^(clk_core|rst_core_n|scan_|VDD|VSS)} [$bterm getName]] } {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  foreach name [port_register_walk [$bterm getNet] $direction 0] {
    dict set port_registers $name 1
  }
}
set all_clock_pins [get_pins -hierarchical -filter "is_register_clock == 1" *]
set port_clock_pins {}
foreach pin $all_clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm ne "NULL" && [dict exists $port_registers [[$iterm getInst] getName]] } {
    lappend port_clock_pins $pin
  }
}
proc latency_line { label pins } {
  set times {}
  foreach pin [lsort -unique $pins] {
    set time [get_property $pin arrival_max_rise]
    if { $time ne "" && $time ne "INF" && $time ne "-INF" } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    error "slice_views.tcl: no clock arrival at the $label"
  }
  set times [lsort -real $times]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [format "%s %d min %.1f mean %.1f max %.1f" $label [llength $times] \
    [lindex $times 0] [expr {$sum / [llength $times]}] [lindex $times end]]
}
set latency_file [open $::env(VIEW_DIR)/srs_slice_$corner.clock w]
puts $latency_file [latency_line port_registers $port_clock_pins]
puts $latency_file [latency_line all_registers $all_clock_pins]
close $latency_file
puts "slice_views: [exec cat $::env(VIEW_DIR)/srs_slice_$corner.clock]"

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
