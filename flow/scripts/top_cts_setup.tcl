# The platform estimates clock wires at 51 ohm/um, and the tree is routed on M4 to M6.
set_wire_rc -clock -layer M5

# DETACH SRAM CLOCKS
# The tree builder would give the matrix SRAMs a macro tree of their own, clocked well before the hub's
# flops. We take them off the clock net here and hang each on a leaf of the register tree once it is built.
set ::top_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeram7_* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    error "top_cts_setup.tcl: [$inst getName]/clk is not connected"
  }
  lappend ::top_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "SRAM clock pins detached: [llength $::top_sram_clocks]"

# DETACH SLICE GATES
# Each slice's gate drives one pin, behind which the slice's own tree follows. Left on the net, the tree
# builder delays every other branch to match that latency with chains of delay buffers. The gates are
# taken off here and hung after the tree on a trunk tap that leads the registers by the slice's own
# latency (top_clock_balance.tcl).
set ::top_slice_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "srs_slice" } {
    continue
  }
  set gclk [[$inst findITerm clk_core] getNet]
  foreach iterm [$gclk getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set gate [$iterm getInst]
    set pin [$gate findITerm CLK]
    lappend ::top_slice_gates [list [$gate getName] [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "Slice clock gates detached: [llength $::top_slice_gates]"

# ENABLE AND RESET REGISTERS AT THE SLICES
# The last register of each gate's enable and of each slice's reset is moved beside the slice's clock
# pin, with any buffers between it and its load. At placement they sat by their sequencer in the
# corridor, and the gate enable then crossed up to 570 um in the cycle (-311 ps at SS). Moved, only the
# register-to-register step ahead of them crosses the arm.
proc slice_driver_chain { net } {
  set chain {}
  while { 1 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isSequential] } {
      return [linsert $chain 0 $inst]
    }
    if { ![regexp {^(BUF|HB|INV)} [$master getName]] } {
      return {}
    }
    if { [llength [$net getITerms]] > 2 || [llength [$net getBTerms]] > 0 } {
      return {}
    }
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
}

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach entry $::top_slice_gates {
  lassign $entry gate_name slice_name root_name
  set gate [$block findInst $gate_name]
  set slice [$block findInst $slice_name]
  lassign [[$slice findITerm clk_core] getAvgXY] found x y
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y + $row_height}]
  set moved [slice_driver_chain [[$gate findITerm ENA] getNet]]
  lappend moved {*}[slice_driver_chain [[$slice findITerm rst_core_n] getNet]]
  set step 1
  foreach inst $moved {
    incr step
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y + $step * $row_height}]
  }
  puts "$slice_name: [llength $moved] enable and reset cells moved to its clock pin"
}
# The moved registers now drive or load wires across the arm that the placement's buffers no longer
# follow: at the tree's repair the step into slice 0's last gate-enable register read -455 ps unbuffered.
estimate_parasitics -placement
repair_design

# CLOCK TRUNK AND REGIONS
source [file join [file dirname [info script]] top_clock_trunk.tcl]

# DETAIL_PLACEMENT_ARGS is not in the tree stage's environment, so its value from config.mk is repeated here.
detailed_placement -max_displacement {60 20}
