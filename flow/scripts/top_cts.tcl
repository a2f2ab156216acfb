set block [ord::get_db_block]

# Follows buffers and inverters up from a clock net. Returns the net that starts the branch, or NULL
# where a clock gate starts it.
proc clock_branch_root { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return $net
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
      return NULL
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    if { $input eq "NULL" } {
      return NULL
    }
    set net $input
  }
}

# GATE COPIES LEFT OFF THE TREE
# The tree builder copies a clock gate whose registers lie far apart (clock-gate cloning in TritonCTS)
# and connects each copy's inputs to the nets that the original gate's inputs are on at that moment.
# In the tree of 5721609 the fabric gate u_ahb_regs/_3428_ got one copy, clone_1_u_ahb_regs/_3428_,
# 207 um north of it, with ENA and SE connected and CLK on no net; its five registers
# (u_ahb_regs.phase_word, phase_write) had no clock, and sign-off's gate-level runs, equivalence,
# structure and crossings failed on that routed top. As read in the tool's source, a copy made after
# the tree of its original's clock net has collected its sinks is left out of that tree when the tree
# is written; the gate's output net is one of the builder's roots here (top_clock_trunk.tcl, "Tree
# builder roots"). That reading was not traced in a run. Each copy with its CLK on no net goes onto the
# leaf of its original's tree nearest to it, before the balance step pads that tree.
proc tree_leaves_of { block root_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_leaf_* [$inst getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set root [clock_branch_root $output]
    if { $root ne "NULL" && [$root getName] eq $root_name } {
      lappend found [list $inst $output]
    }
  }
  return $found
}
set gate_copies_attached 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] ne "NULL" } {
    continue
  }
  if { ![string match ICG* [[$inst getMaster] getName]] \
    || ![regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> original_name] } {
    continue
  }
  set original [$block findInst $original_name]
  if { $original eq "NULL" || [[$original findITerm CLK] getNet] eq "NULL" } {
    error "top_cts.tcl: [$inst getName] has its CLK on no net and no clocked original"
  }
  set root [clock_branch_root [[$original findITerm CLK] getNet]]
  if { $root eq "NULL" } {
    error "top_cts.tcl: the clock of [$inst getName]'s original starts at no root"
  }
  lassign [$inst getLocation] x y
  set nearest {}
  set best 0
  foreach leaf [tree_leaves_of $block [$root getName]] {
    lassign [[lindex $leaf 0] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if { $nearest eq "" || $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }
  if { $nearest eq "" } {
    error "top_cts.tcl: no leaf of the [$root getName] tree for [$inst getName]"
  }
  # Over 40 um from that leaf, the copy gets a driver of the tree's buffer beside it.
  if { $best > 40 * [$block getDefUnits] } {
    set copy_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
    set copy_driver [odb::dbInst_create $block $copy_master "clkbuf_copy_$gate_copies_attached"]
    $copy_driver setLocation [expr {$x - [$copy_master getWidth]}] $y
    $copy_driver setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "clkbuf_copy_$gate_copies_attached"]
    $copy_net setSigType CLOCK
    [$copy_driver findITerm A] connect [lindex $nearest 1]
    [$copy_driver findITerm Y] connect $copy_net
    $clock_pin connect $copy_net
  } else {
    $clock_pin connect [lindex $nearest 1]
  }
  incr gate_copies_attached
  puts [format "gate copy %s: CLK on %s of the %s tree, %.1f um away" [$inst getName] \
    [[lindex $nearest 0] getName] [$root getName] [expr {$best / double([$block getDefUnits])}]]
}
puts "gate copies attached to their tree: $gate_copies_attached"

# REGISTERS FAR FROM THEIR LEAF
# On the tree of 5721609, 116 clock pins stood over 40 um from the buffer that drives them (the
# fabric's AHB registers 75 to 163 um, hub registers up to 87 um), and sign-off read 106 clock pins over
# its 60 ps slew limit at TT on that routed top. Each register over 40 um from its driver moves to the
# nearest leaf of the same tree within 40 um, before the balance step pads the trees. A tree here
# is the builder's buffers below one region root, fabric root or clock gate: the walk up stops at the
# first net not driven by a builder buffer (clkbuf_*, wire*), so no register changes region or enable.
proc builder_tree_root { net } {
  while { 1 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" || ![regexp {^(clkbuf_|wire)} [[$driver getInst] getName]] } {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return $net
    }
    set net [$input getNet]
  }
}
set leaf_reach [expr {40 * [$block getDefUnits]}]
set register_leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      incr registers
    }
  }
  if { $driver eq "NULL" || $registers == 0 || ![regexp {^(clkbuf_|wire)} [[$driver getInst] getName]] } {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  lappend register_leaves [list [[builder_tree_root $net] getName] $net $dx $dy]
}
set registers_moved 0
set registers_left {}
foreach leaf $register_leaves {
  lassign $leaf root net dx dy
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { abs($x - $dx) + abs($y - $dy) <= $leaf_reach } {
      continue
    }
    set best {}
    set best_distance 0
    foreach other $register_leaves {
      lassign $other other_root other_net ox oy
      if { $other_root ne $root || $other_net eq $net } {
        continue
      }
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if { $best eq "" || $distance < $best_distance } {
        set best $other_net
        set best_distance $distance
      }
    }
    if { $best eq "" || $best_distance > $leaf_reach } {
      dict lappend registers_left [$net getName] [list $iterm $x $y]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr registers_moved
  }
}
# Where no leaf of the tree lies within reach (most of them on the fabric tree, whose 84 registers
# spread over the south arm), the far registers of a net are grouped within 40 um of each other and
# each group gets a driver of the tree's buffer at its centre, fed from that net.
set near_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set near_drivers 0
set near_registers 0
dict for {net_name members} $registers_left {
  set net [$block findNet $net_name]
  while { [llength $members] > 0 } {
    lassign [lindex $members 0] seed sx sy
    set group {}
    set rest {}
    foreach member $members {
      lassign $member iterm x y
      if { abs($x - $sx) + abs($y - $sy) <= $leaf_reach } {
        lappend group $member
      } else {
        lappend rest $member
      }
    }
    set members $rest
    set cx 0
    set cy 0
    foreach member $group {
      set cx [expr {$cx + [lindex $member 1]}]
      set cy [expr {$cy + [lindex $member 2]}]
    }
    set cx [expr {int($cx / [llength $group])}]
    set cy [expr {int($cy / [llength $group])}]
    set name "clkbuf_near_$near_drivers"
    set driver [odb::dbInst_create $block $near_master $name]
    $driver setLocation $cx $cy
    $driver setPlacementStatus PLACED
    set driver_net [odb::dbNet_create $block $name]
    $driver_net setSigType CLOCK
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $driver_net
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $driver_net
    }
    incr near_drivers
    incr near_registers [llength $group]
  }
}
puts "registers far from their leaf: $registers_moved moved to a leaf within 40 um,\
  $near_registers on $near_drivers drivers of their own"

# GATE TREE LEAVES
# The fakerams want 50 ps of hold on every input. Leaves that feed the clock gates run about one gated
# branch ahead of the flops, so an SRAM hung there gets most of that hold from the tree.
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_leaf_* [$inst getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set gates 0
  foreach iterm [$output getITerms] {
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      incr gates
    }
  }
  if { $gates == 0 } {
    continue
  }
  set root [clock_branch_root $output]
  if { $root ne "NULL" } {
    lappend leaves [list $inst $output [$root getName]]
  }
}

# ATTACH SRAM CLOCKS
foreach entry $::top_sram_clocks {
  lassign $entry name root_name
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest {}
  set best 0
  foreach leaf $leaves {
    lassign $leaf buffer net leaf_root
    if { $leaf_root ne $root_name } {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if { $nearest eq "" || $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }
  if { $nearest eq "" } {
    error "top_cts.tcl: no leaf of the $root_name tree for $name"
  }
  # A driver at the pin: hung straight on a leaf 87 and 135 um away, the pin's wire alone took 147 ps at
  # FF, and the SRAM's inputs missed hold by 141 ps in the tree trial.
  set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set driver_name "clk_sram_[string map {/ _} [file dirname [file dirname $name]]]_[file tail [file dirname $name]]"
  set driver [odb::dbInst_create $block $driver_master $driver_name]
  $driver setLocation [expr {int($x) - [$driver_master getWidth]}] [expr {int($y)}]
  $driver setPlacementStatus PLACED
  set driver_net [odb::dbNet_create $block $driver_name]
  $driver_net setSigType CLOCK
  [$driver findITerm A] connect [lindex $nearest 1]
  [$driver findITerm Y] connect $driver_net
  $pin connect $driver_net
  puts [format "%s/clk on %s through %s, %.1f um away" $name [[lindex $nearest 0] getName] $driver_name \
    [expr {$best / double([$block getDefUnits])}]]
}

# REGIONS AND SLICE GATES
# top_clock_balance.tcl pads the regions to one arrival and hangs the slice gates on the trunk.
read_sdc $::env(CHEST_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] top_clock_balance.tcl]

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival at the registers, so the SDC is read again now that the
# tree exists.
set ::clock_tree_built 1
read_sdc $::env(CHEST_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] top_clock_report.tcl]

# A tree trial stops here, ahead of repair.
if { [info exists ::top_trial] } {
  return
}

# TIMING REPAIR
# Hold repair needs more buffers than the default share of the cells: the inputs of the slices alone
# want about 100 ps each at the fast corner.
# Slew first: the gate copies of top_clock_trunk.tcl share their original's ENA and SE nets, which
# then reach across the strips (sign-off read 576 ps on a copy's SE at SS on the routed top of
# 5721609, limit 320), and no stage after placement repaired them.
repair_design -slew_margin 10 -cap_margin 10
repair_timing_helper -max_buffer_percent 40
source [file join [file dirname [info script]] top_clock_pins.tcl]
source [file join [file dirname [info script]] top_notch_clear.tcl]
detailed_placement
check_placement -verbose
global_connect

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
