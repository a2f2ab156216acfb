source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTED SLICE
set source_dir $::env(ECO_SOURCE_DIR)
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
set micron [$block getDefUnits]

set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}

proc report_eco_figures { stage } {
  puts [format "eco %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  report_check_types -max_slew -max_capacitance -violators
}
report_eco_figures before

remove_fillers

if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Every instance's master before the edits, so that only new and resized cells move.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# UPPER SUB-BAND BANKS
# The stacked fakerams abut, which puts the lowest pin of each upper bank (rd_out[0]) 48 nm above the
# lower bank's M4 blockage. A blockage that wide needs 72 nm on M4, so no wire can reach that pin
# cleanly. Each upper bank moves up one M4 track, and its M4 to M5 supply vias move with it.
set track 48
set moved {}
foreach lower [$block getInsts] {
  if { [[$lower getMaster] getName] ne "fakeram_256x128" } {
    continue
  }
  set below [$lower getBBox]
  foreach upper [$block getInsts] {
    if { [[$upper getMaster] getName] ne "fakeram_256x128" || $upper eq $lower } {
      continue
    }
    set above [$upper getBBox]
    if { [$above xMin] != [$below xMin] || [$above yMin] < [$below yMax] || [$above yMin] >= [$below yMax] + $track } {
      continue
    }
    set shift [expr {[$below yMax] + $track - [$above yMin]}]
    set x0 [$above xMin]
    set y0 [$above yMin]
    set x1 [$above xMax]
    set y1 [$above yMax]

    set vias 0
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if { ![$sbox isVia] } {
            continue
          }
          set via [$sbox getBlockVia]
          if { $via eq "NULL" } {
            set via [$sbox getTechVia]
          }
          if { [[$via getBottomLayer] getName] ne "M4" } {
            continue
          }
          lassign [$sbox getViaXY] x y
          if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } {
            continue
          }
          set shape [$sbox getWireShapeType]
          odb::dbSBox_destroy $sbox
          odb::dbSBox_create $swire $via $x [expr {$y + $shift}] $shape
          incr vias
        }
      }
    }

    lassign [$upper getLocation] x y
    $upper setPlacementStatus PLACED
    $upper setLocation $x [expr {$y + $shift}]
    $upper setPlacementStatus FIRM
    lappend moved $upper
    puts [format "eco: %s up %.3f um to %.3f, %d supply vias moved" [$upper getName] \
      [expr {double($shift) / $micron}] [expr {double([lindex [$upper getLocation] 1]) / $micron}] $vias]
  }
}

# CLOCK SINKS FAR FROM THEIR LEAF
# Repair after the tree can leave a register far from the leaf buffer that the tree gave it: on the
# base layout of the 8-thread flow, u_correlator/sum1_im[10] stood 120.7 um from its leaf, and its clock
# pin saw 132.85 ps of slew at TT (sign-off's limit is 60). Each register over 40 um from its leaf
# driver moves to the nearest leaf of the same tree.
set leaf_reach [expr {40 * $micron}]
set leaves {}
foreach net [$block getNets] {
  if { ![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend leaves [list $root $net $x $y]
    }
  }
}
set reconnected 0
foreach leaf $leaves {
  lassign $leaf root net dx dy
  foreach iterm [$net getITerms] {
    # Flops only: the SRAMs and clock gates hang on their leaves by design.
    if { [$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { abs($x - $dx) + abs($y - $dy) <= $leaf_reach } {
      continue
    }
    set best {}
    set best_distance {}
    foreach other $leaves {
      lassign $other other_root other_net ox oy
      if { $other_root ne $root || $other_net eq $net } {
        continue
      }
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $other_net
        set best_distance $distance
      }
    }
    if { $best eq "" || $best_distance > $leaf_reach } {
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr reconnected
    puts [format "eco: %s clock moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
      [$net getName] [expr {double(abs($x - $dx) + abs($y - $dy)) / $micron}] [$best getName] \
      [expr {double($best_distance) / $micron}]]
  }
}
puts "eco: $reconnected registers moved to a nearer clock leaf"

# CLOCK SINKS FAR FROM THEIR BUFFER
# The step above reads only the main trees' leaf nets (clknet_leaf_*). The tree under a clock gate names
# its nets by level instead (clknet_2_1_0__0565_ under the gate of adj_data_q), so this step reads the
# net of every clock buffer. On the mended RTL's
# layout, 6 of that buffer's 9 registers stood 63 to 86 um from it, and adj_data_q[24]/CLK saw
# 73.8 ps of slew at TT (sign-off's limit is 60), while two other buffers on the same parent net stood
# 10 to 25 um from them. Each register still over 40 um from the clock buffer that drives it moves to
# the nearest buffer on the same parent net (the same level of the same tree) within 40 um.
set buffers {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set out [$inst findITerm Y]
  set in [$inst findITerm A]
  if { $out eq "NULL" || $in eq "NULL" || [$out getNet] eq "NULL" || [$in getNet] eq "NULL" } {
    continue
  }
  lassign [$out getAvgXY] found x y
  lappend buffers [list [$out getNet] [$in getNet] $x $y $inst]
}
set moves {}
foreach buffer $buffers {
  lassign $buffer net parent dx dy
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if { $distance <= $leaf_reach } {
      continue
    }
    set best {}
    set best_distance {}
    foreach other $buffers {
      lassign $other other_net other_parent ox oy
      if { $other_parent ne $parent || $other_net eq $net } {
        continue
      }
      set other_distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if { $best_distance eq "" || $other_distance < $best_distance } {
        set best $other_net
        set best_distance $other_distance
      }
    }
    if { $best ne "" && $best_distance <= $leaf_reach } {
      lappend moves [list $iterm $net $distance $best $best_distance]
    }
  }
}
foreach move $moves {
  lassign $move iterm net distance best best_distance
  $iterm disconnect
  $iterm connect $best
  puts [format "eco: %s clock moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
    [$net getName] [expr {double($distance) / $micron}] [$best getName] [expr {double($best_distance) / $micron}]]
}
puts "eco: [llength $moves] registers moved to a nearer buffer of the same parent"

# CLOCK BUFFERS WITH A FAR REGISTER
# Where no buffer of the same parent stands near, a buffer's registers can still spread over 40 um:
# on the mended RTL's layout with the step above, two buffers of the pass's gated tree stood at one
# place in the middle of a 66 um column of their 33 registers, and u_pass/angle0_held[5]/CLK read
# 64.4 ps of slew at SS (58.9 ps at TT on the flow's extraction, against sign-off's 60). Each clock
# buffer with a register over 40 um away gets a twin of its master on the same parent net, at the
# centre of the registers nearer to it than to the buffer (found from the farthest register in ten
# rounds); those registers move to the twin. Legalization below places the twin, and a buffer left
# without loads is removed.
set splits 0
foreach buffer $buffers {
  lassign $buffer net parent dx dy driver
  set flops {}
  set far 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend flops [list $iterm $x $y]
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if { $distance > $far } {
      set far $distance
      set tx $x
      set ty $y
    }
  }
  if { $far <= $leaf_reach } {
    continue
  }
  set group {}
  for { set round 0 } { $round < 10 } { incr round } {
    set members {}
    set sx 0
    set sy 0
    foreach flop $flops {
      lassign $flop iterm x y
      if { abs($x - $tx) + abs($y - $ty) < abs($x - $dx) + abs($y - $dy) } {
        lappend members $iterm
        incr sx $x
        incr sy $y
      }
    }
    if { [llength $members] == 0 } {
      break
    }
    set group $members
    set tx [expr {$sx / [llength $group]}]
    set ty [expr {$sy / [llength $group]}]
  }
  set twin_name "clkbuf_split_${splits}"
  set twin [odb::dbInst_create $block [$driver getMaster] $twin_name]
  $twin setLocation $tx $ty
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block "clknet_split_${splits}"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $parent
  [$twin findITerm Y] connect $twin_net
  set worst 0
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $twin_net
    lassign [$iterm getAvgXY] found x y
    set worst [expr {max($worst, abs($x - $tx) + abs($y - $ty))}]
  }
  puts [format "eco: %s (%.1f um to its farthest register) split: %d registers to %s at %.1f, %.1f um (%.1f um to its farthest)" \
    [$driver getName] [expr {double($far) / $micron}] [llength $group] $twin_name \
    [expr {double($tx) / $micron}] [expr {double($ty) / $micron}] [expr {double($worst) / $micron}]]
  incr splits
  # A buffer left without loads goes, with its net: the twin takes its place.
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 } {
    puts "eco: [$driver getName] left without loads, removed with [$net getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
puts "eco: $splits clock buffers split"

# SLEW
# Placement estimates missed a long net in the rotator's multiplier, whose far loads see over 320 ps.
repair_design -slew_margin 10 -cap_margin 10 -verbose

# HOLD
# Hold inside the slice reads 4 to 6 ps worse in flat timing of the whole chip, so the block keeps 10 ps.
repair_timing -hold -hold_margin 10 -verbose
report_eco_figures repaired

# LEGALIZE NEW AND RESIZED CELLS
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE AGAIN ON M2 TO M5
# Rerouting only the nets that the edits touched (691, with the neighbours of new cells) stopped twice on
# DRT-1231 on untouched flops' scan inputs, and each retry started the router again at more
# violations (1,700, then 2,263, then 2,826). Every signal wire is destroyed instead and the slice is
# routed again from a new global route. The route stays on M2 to M5: the slice's abstract blocks only
# the base layout's M6 shapes, over which the top routes, so the ECO must add no M6 wire.
source [file join [file dirname [info script]] eco_route.tcl]
set destroyed 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    eco_route::destroy_wire $net
    incr destroyed
  }
}
puts "eco: wires of $destroyed signal nets destroyed"
global_connect
set eco_top_layer M5
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$eco_top_layer 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$eco_top_layer
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$eco_top_layer
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -verbose

# DETAILED ROUTE
# Should the router still find a pin without an access point, that pin's net loses its wire and the
# route runs again.
# set_routing_layers above bounds the detailed route too.
eco_route::detailed_route_retry $block eco 3 -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
