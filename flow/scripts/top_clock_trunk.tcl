# Sourced by top_cts_setup.tcl once the slice gates and SRAM clocks are off the clk_core net. Builds the
# trunk of placed drivers along the strips and hangs every remaining clk_core sink on a region root
# below the nearest trunk tap. The tree builder then grows the local trees under the region roots, and
# top_clock_balance.tcl pads each region to one arrival after it.
source [file join [file dirname [info script]] top_geometry.tcl]

namespace eval trunk {
  variable block [ord::get_db_block]
  variable tap_pitch 90.0
  variable spine_master BUFx16f_ASAP7_75t_SL
  variable region_master BUFx12f_ASAP7_75t_SL
  variable taps {}

  proc master { name } {
    set found [[ord::get_db] findMaster $name]
    if { $found eq "NULL" } {
      error "top_clock_trunk.tcl: no master $name"
    }
    return $found
  }

  proc add_buffer { name master_name x y input_net } {
    variable block
    set master [master $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set width [$master getWidth]
    $inst setLocation [expr {[chest::dbu $x] - $width / 2}] [chest::dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    return $inst
  }

  proc nearest_tap { x y {branch ""} } {
    variable taps
    set best {}
    set best_distance 0
    foreach tap $taps {
      lassign $tap name tap_branch tx ty
      if { $branch ne "" && $tap_branch ne $branch } {
        continue
      }
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if { $best eq "" || $distance < $best_distance } {
        set best $tap
        set best_distance $distance
      }
    }
    return [list $best $best_distance]
  }

  # Places taps every tap_pitch along a polyline of axis-parallel legs, and at its end. The first tap
  # stands at the start unless a tap of the parent branch is already there.
  proc add_branch { name parent points } {
    variable block
    variable taps
    variable tap_pitch
    variable spine_master
    lassign [nearest_tap {*}[lindex $points 0] $parent] previous offset
    set previous_net [$block findNet [lindex $previous 0]]
    # A branch leaves its parent through a head driver beside the parent tap, so that every trunk net
    # carries one long wire. With the branches on the parent's own net, the root's net spanned 270 um
    # and each of its stages took 35 to 45 ps at SS and FF alike.
    lassign [lrange $previous 2 3] head_x head_y
    set head_name "clk_trunk_${name}_head"
    add_buffer $head_name $spine_master $head_x [expr {$head_y - 0.27}] $previous_net
    set previous_net [$block findNet $head_name]
    set walked 0.0
    set next [expr {$offset < 1.0 ? $tap_pitch : 0.0}]
    set index 0
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
      lassign $start x0 y0
      lassign $end x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set last_leg [expr {$end eq [lindex $points end]}]
      while { $next <= $walked + $length + 1e-6 } {
        set along [expr {$next - $walked}]
        set fraction [expr {$length > 0 ? $along / $length : 0}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        set tap_name "clk_trunk_${name}_$index"
        add_buffer $tap_name $spine_master $x $y $previous_net
        lappend taps [list $tap_name $name $x $y]
        set previous_net [$block findNet $tap_name]
        incr index
        set next [expr {$next + $tap_pitch}]
      }
      set walked [expr {$walked + $length}]
      if { $last_leg && $next - $tap_pitch < $walked - 1.0 } {
        set tap_name "clk_trunk_${name}_$index"
        add_buffer $tap_name $spine_master $x1 $y1 $previous_net
        lappend taps [list $tap_name $name $x1 $y1]
        incr index
      }
    }
    puts [format "clock trunk: branch %s, %d taps from %s" $name $index [lindex $previous 0]]
  }
}

# STRIP CENTRE LINES
set trunk_margin_x [expr {$chest::arm_east + $chest::margin / 2}]
set trunk_row2_y [expr {[lindex $chest::row_y 2] - $chest::channel / 2}]
set trunk_row1_y [expr {[lindex $chest::row_y 1] - $chest::channel / 2}]
set trunk_north_y [expr {[lindex $chest::row_y 2] + $chest::slice_height + $chest::north_margin / 2}]
set trunk_column_x [expr {[lindex $chest::column_x 0] + $chest::slice_width + \
  ([lindex $chest::column_x 1] - [lindex $chest::column_x 0] - $chest::slice_width) / 2}]
set trunk_gap_x [expr {[lindex $chest::south_x 0] + $chest::slice_width + \
  ([lindex $chest::south_x 1] - [lindex $chest::south_x 0] - $chest::slice_width) / 2}]
set trunk_hub_y [expr {$chest::hub_y + $chest::hub_height / 2}]
set trunk_sram_master [chest::find_master fakeram7_256x256]
set trunk_hub_end [expr {[lindex [lindex [chest::sram_slots [chest::um [$trunk_sram_master getWidth]] \
  [chest::um [$trunk_sram_master getHeight]]] 0] 0] - 5.0}]
set trunk_west_end 10.0
set trunk_east_end [expr {$chest::die_width - 10.0}]

# ROOT
# clk_core enters on the notch's west edge at the mouth of the row 2 channel, the point of the L from
# which the far slices of the north margin, the row 1 channel and the south arm are equally far.
set trunk_block [ord::get_db_block]
set trunk_port_net [[$trunk_block findBTerm clk_core] getNet]
set trunk_root [trunk::add_buffer clk_trunk_root $trunk::spine_master $trunk_margin_x $trunk_row2_y $trunk_port_net]
lappend trunk::taps [list clk_trunk_root root $trunk_margin_x $trunk_row2_y]

# BRANCHES
trunk::add_branch row2 root [list [list $trunk_margin_x $trunk_row2_y] [list $trunk_west_end $trunk_row2_y]]
trunk::add_branch north root [list [list $trunk_margin_x $trunk_row2_y] [list $trunk_margin_x $trunk_north_y] \
  [list $trunk_west_end $trunk_north_y]]
trunk::add_branch south root [list [list $trunk_margin_x $trunk_row2_y] [list $trunk_margin_x $trunk_row1_y]]
trunk::add_branch row1 south [list [list $trunk_margin_x $trunk_row1_y] [list $trunk_west_end $trunk_row1_y]]
trunk::add_branch under_hub south [list [list $trunk_margin_x $trunk_row1_y] [list $trunk_east_end $trunk_row1_y]]
trunk::add_branch foot south [list [list $trunk_margin_x $trunk_row1_y] [list $trunk_margin_x $trunk_west_end]]
trunk::add_branch hub south [list [list $trunk_margin_x $trunk_hub_y] [list $trunk_hub_end $trunk_hub_y]]
trunk::add_branch column_up row2 [list [list $trunk_column_x $trunk_row2_y] [list $trunk_column_x $trunk_north_y]]
trunk::add_branch column_down row2 [list [list $trunk_column_x $trunk_row2_y] [list $trunk_column_x $trunk_row1_y]]
trunk::add_branch south_gap under_hub [list [list $trunk_gap_x $trunk_row1_y] [list $trunk_gap_x $trunk_west_end]]

# CLOCK GATES BY TAP
# A gate's registers can spread over several strips (the correlation sum's gates reach from the corridor
# to the row 2 channel). Its registers are grouped by their nearest tap, the gate moves to the centre of
# its largest group, and every other group of at least eight registers gets a copy of the gate at its
# own centre, on the same enable. The builder cloned such gates by itself, but left each copy's clock
# on the original gate's region, 200 um away, and that group came out 300 ps late.
set trunk_clone_minimum 8
set trunk_clones 0
set trunk_moved 0
foreach iterm [$trunk_port_net getITerms] {
  set gate [$iterm getInst]
  if { ![string match ICG* [[$gate getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK" } {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated eq "NULL" } {
    continue
  }
  set groups {}
  foreach sink [$gated getITerms] {
    if { [$sink isOutputSignal] } {
      continue
    }
    lassign [$sink getAvgXY] found x y
    set tap [lindex [trunk::nearest_tap [chest::um $x] [chest::um $y]] 0]
    dict lappend groups [lindex $tap 0] [list $sink $x $y]
  }
  if { [dict size $groups] == 0 } {
    continue
  }
  set ordered [lsort -integer -decreasing -index 1 [lmap {tap members} $groups {list $tap [llength $members]}]]
  set first 1
  foreach entry $ordered {
    lassign $entry tap count
    set members [dict get $groups $tap]
    set sx 0
    set sy 0
    foreach member $members {
      set sx [expr {$sx + [lindex $member 1]}]
      set sy [expr {$sy + [lindex $member 2]}]
    }
    set cx [expr {$sx / $count}]
    set cy [expr {$sy / $count}]
    if { $first } {
      $gate setLocation [expr {int($cx)}] [expr {int($cy)}]
      incr trunk_moved
      set first 0
      continue
    }
    if { $count < $trunk_clone_minimum } {
      continue
    }
    set name "[$gate getName]_tap_[llength $members]_$trunk_clones"
    set clone [odb::dbInst_create $trunk_block [$gate getMaster] $name]
    $clone setLocation [expr {int($cx)}] [expr {int($cy)}]
    $clone setPlacementStatus PLACED
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm CLK] connect $trunk_port_net
    set clone_net [odb::dbNet_create $trunk_block "${name}_gclk"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach member $members {
      set sink [lindex $member 0]
      $sink disconnect
      $sink connect $clone_net
    }
    incr trunk_clones
  }
}
puts "clock trunk: $trunk_moved clock gates moved to their registers, $trunk_clones copies made"

# REGIONS
# Every sink still on the port's net (registers and clock gates) moves to the region root of its
# nearest tap.
set trunk_regions {}
foreach iterm [$trunk_port_net getITerms] {
  set inst [$iterm getInst]
  if { $inst eq $trunk_root } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [$inst getLocation] x y
  }
  set tap [lindex [trunk::nearest_tap [chest::um $x] [chest::um $y]] 0]
  dict lappend trunk_regions [lindex $tap 0] $iterm
}
set trunk_sinks 0
dict for {tap_name iterms} $trunk_regions {
  set tap [lsearch -inline -index 0 $trunk::taps $tap_name]
  lassign $tap name branch x y
  set region_name [string map {clk_trunk_ clk_region_} $tap_name]
  set region [trunk::add_buffer $region_name $trunk::region_master $x [expr {$y + 0.27}] [$trunk_block findNet $tap_name]]
  set region_net [$trunk_block findNet $region_name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $region_net
    incr trunk_sinks
  }
  puts [format "clock trunk: region %s, %d sinks" $region_name [llength $iterms]]
}
puts [format "clock trunk: %d taps, %d regions, %d sinks moved" [llength $trunk::taps] [dict size $trunk_regions] $trunk_sinks]
if { [llength [$trunk_port_net getITerms]] != 1 } {
  error "top_clock_trunk.tcl: the clk_core port still drives [llength [$trunk_port_net getITerms]] pins"
}

# TREE BUILDER ROOTS
# The builder grows trees from the region roots, the fabric clock and the clock gates only. Given the
# trunk's nets as well, it re-buffered them and padded the shallow taps with chains of ten or more delay buffers to
# match the deep ones, which put 900 ps of insertion on the regions before any balancing.
# The top's own clock gates root trees of their own. The slice gates drive one slice pin each and are
# left out.
set trunk_roots [lsort [lmap name [dict keys $trunk_regions] {string map {clk_trunk_ clk_region_} $name}]]
lappend trunk_roots [[[$trunk_block findBTerm clk_fabric] getNet] getName]
foreach inst [$trunk_block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated eq "NULL" } {
    continue
  }
  set to_slice 0
  foreach iterm [$gated getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "srs_slice" } {
      set to_slice 1
    }
  }
  # The builder looks its roots up by name and finds none with a hierarchy divider in it.
  if { !$to_slice } {
    $gated rename "clk_gated_[llength $trunk_roots]"
    lappend trunk_roots [$gated getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets $trunk_roots]
puts "clock trunk: tree builder roots [llength $trunk_roots]"
