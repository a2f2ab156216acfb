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
