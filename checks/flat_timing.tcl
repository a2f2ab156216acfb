foreach name {FLAT_DESIGN FLAT_NETLISTS FLAT_SPEF FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_LIBS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set inputs [concat $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_SDC) $::env(FLAT_LIBS)]
foreach file $inputs {
  if { ![file exists $file] } {
    puts "FAIL setup: no file $file"
    exit 1
  }
}

set failures 0
proc verdict { ok item detail } {
  global failures
  if { $ok } {
    puts "pass $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# NETLISTS
# The hardened block is linked from its own netlist, so its Liberty view must not be read here.
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_DESIGN)
puts "flat $::env(FLAT_DESIGN): $mode mode, $corner corner, [llength [get_cells -hierarchical *]] instances"

# PARASITICS
# A hierarchy is read from one SPEF stitched from its levels', with the nets that cross a block port
# joined, because the tool does not join the two halves of a net read from two files.
set blocks {}
if { [info exists ::env(FLAT_BLOCK)] && $::env(FLAT_BLOCK) ne "" } {
  set blocks [get_cells -hierarchical -filter "ref_name == $::env(FLAT_BLOCK)"]
  verdict [expr {[llength $blocks] > 0}] blocks "[llength $blocks] instances of $::env(FLAT_BLOCK)"
}
read_spef $::env(FLAT_SPEF)

# CONSTRAINTS
# The slice's SRAMs carry the 10% derate of their own level's SDC, which the top's SDC leaves out.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLAT_SDC)
if { [llength $blocks] > 0 } {
  set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# A net missing from the SPEF, or joined without one of its halves, leaves its driver unannotated and
# its timing optimistic, so every driver of a net with a load must carry parasitics. Dummy clock loads
# and tie cells drive no load. Loads are counted through the block ports, since a slice driver's own
# net inside the slice can reach nothing but the port.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set missing 0
set idle 0
foreach line [split $unannotated "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set loads 0
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set connected [$pin connected_pin_iterator]
    while { [$connected has_next] } {
      if { [[$connected next] is_load] } {
        incr loads
      }
    }
    $connected finish
  }
  if { $loads > 0 } {
    if { $missing < 5 } {
      puts "  no parasitics on the net of $name"
    }
    incr missing
  } else {
    incr idle
  }
}
verdict [expr {$missing == 0}] parasitics "$missing loaded drivers without parasitics, $idle drivers with no load"

# SLACK
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "flat figures: mode %s corner %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

verdict [expr {$setup_wns >= 0.0}] setup/$mode/$corner [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
verdict [expr {$hold_wns >= 0.0}] hold/$mode/$corner [format "WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

# CLOCK TREES ACROSS THE BOUNDARY
# The slice port budgets allow 50 ps between the mean arrival at a slice's registers and at the top
# registers that exchange data with it. Insertion is held to 500 ps, where the 5% derates on a clock
# path that launch and capture do not share cost those 50 ps. Late arrivals, in ps, in func only.
if { $mode eq "func" && [llength $blocks] > 0 } {
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if { $time ne "" } {
      dict set registers [get_full_name $pin] $time
    }
  }
  foreach block $blocks {
    set label [get_full_name $block]
    set inside {}
    dict for {pin time} $registers {
      if { [string first "$label/" $pin] == 0 } {
        lappend inside $time
      }
    }
    set outputs {}
    set inputs {}
    foreach pin [get_pins -of_objects $block] {
      if { [get_property $pin direction] eq "output" } {
        lappend outputs $pin
      } elseif { ![string match */clk_core [get_full_name $pin]] } {
        lappend inputs $pin
      }
    }
    set facing {}
    foreach pin [concat [get_fanout -from $outputs -endpoints_only -flat] [get_fanin -to $inputs -startpoints_only -flat]] {
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell eq "" || [string first "$label/" [get_full_name $cell]] == 0 } {
        continue
      }
      foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        set name [get_full_name $clock_pin]
        if { [dict exists $registers $name] } {
          dict set facing $name [dict get $registers $name]
        }
      }
    }
    if { [llength $inside] == 0 || [dict size $facing] == 0 } {
      verdict 0 trees/$label "no registers found inside the slice or facing it"
      continue
    }
    set slice_mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
    set slice_high [tcl::mathfunc::max {*}$inside]
    set top_times [dict values $facing]
    set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
    set offset [expr {$slice_mean - $top_mean}]
    verdict [expr {abs($offset) <= 50.0}] trees/$label/offset \
      [format "%d slice registers at %.1f ps mean, %d top registers facing them at %.1f ps, %+.1f ps, at most 50" \
        [llength $inside] $slice_mean [llength $top_times] $top_mean $offset]
    verdict [expr {$slice_high <= 500.0}] trees/$label/insertion [format "latest slice register at %.1f ps, at most 500" $slice_high]
  }
}

if { $failures } {
  puts "flat_timing $mode $corner: $failures failed"
  exit 1
}
puts "flat_timing $mode $corner: all passed"
