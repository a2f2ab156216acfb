# Sourced by top_cts.tcl once the local trees are built. Hangs each slice gate on a trunk tap, pads
# every clk_core group to one mean register arrival, then pads each slice gate so that the slice pin
# leads the top registers facing that slice by the slice's own latency to its port registers.
namespace eval balance {
  variable block [ord::get_db_block]
  variable pad_master BUFx2_ASAP7_75t_L
  variable pad_count 0
  variable slow_pad_delay 20.0
  variable fast_pad_delay 9.5

  proc driver_of { net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return $iterm
      }
    }
    return NULL
  }

  # The balance group of a register's clock pin: its nearest clock gate above it, else the register
  # tree of its region (the builder's "_regs" net where it split the region, else the region root).
  # Returns the group's name and the input pin where its pads go, or "" where the pin hangs on no region.
  variable group_cache {}
  proc group_of { iterm } {
    variable group_cache
    variable block
    set net [$iterm getNet]
    set visited {}
    set group ""
    set regs_net ""
    while { $net ne "NULL" } {
      set name [$net getName]
      if { [dict exists $group_cache $name] } {
        set group [dict get $group_cache $name]
        break
      }
      lappend visited $name
      if { [string match clk_region_*_regs $name] || $name eq "clk_fabric_regs" } {
        set regs_net $net
      }
      set driver [driver_of $net]
      if { $driver eq "NULL" } {
        # The fabric clock's registers on no gate hang on the builder's register net below the port.
        if { $name eq "clk_fabric" && $regs_net ne "" } {
          set regs_driver [[driver_of $regs_net] getInst]
          set group [list [$regs_net getName] [$regs_driver findITerm A]]
        }
        break
      }
      set inst [$driver getInst]
      set inst_name [$inst getName]
      if { [string match ICG* [[$inst getMaster] getName]] } {
        set group [list $inst_name [$inst findITerm CLK]]
        break
      }
      if { [string match clk_region_* $inst_name] } {
        if { $regs_net ne "" } {
          set regs_driver [[driver_of $regs_net] getInst]
          set group [list "[$regs_net getName]" [$regs_driver findITerm A]]
        } else {
          set group [list $inst_name [$inst findITerm A]]
        }
        break
      }
      if { [string match clk_trunk_* $inst_name] } {
        break
      }
      set input [$inst findITerm A]
      if { $input eq "NULL" } {
        break
      }
      set net [$input getNet]
    }
    foreach name $visited {
      dict set group_cache $name $group
    }
    return $group
  }

  # Late arrival at SS and early arrival at FF: the session holds both corners, and these properties
  # take the latest and the earliest over them.
  proc pin_arrival { pin {edge max} } {
    set time [get_property $pin arrival_${edge}_rise]
    if { $time eq "" || [string match *INF* $time] } {
      return ""
    }
    return $time
  }

  # The pad count that brings both corners nearest their targets.
  proc pad_count { slow fast slow_target fast_target slow_pad fast_pad } {
    set best 0
    set best_error [expr {max(abs($slow_target - $slow), abs($fast_target - $fast))}]
    for { set count 1 } { $count <= 40 } { incr count } {
      set error [expr {max(abs($slow_target - $slow - $count * $slow_pad), abs($fast_target - $fast - $count * $fast_pad))}]
      if { $error < $best_error } {
        set best $count
        set best_error $error
      }
    }
    return $best
  }

  proc mean { values } {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
  }

  proc group_means { {clock clk_core} } {
    variable group_cache
    set group_cache {}
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set times {}
    set early_times {}
    set pads {}
    # Macros are left out: a slice's clock pin is set by its lead and the SRAMs hang on gate leaves.
    foreach pin [all_registers -clock $clock -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      set group [group_of $iterm]
      set time [pin_arrival $pin]
      set early [pin_arrival $pin min]
      if { $group ne "" && $time ne "" && $early ne "" } {
        dict lappend times [lindex $group 0] $time
        dict lappend early_times [lindex $group 0] $early
        dict set pads [lindex $group 0] [lindex $group 1]
      }
    }
    set means {}
    dict for {group values} $times {
      dict set means $group [list [mean $values] [llength $values] [dict get $pads $group] \
        [mean [dict get $early_times $group]]]
    }
    return $means
  }

  # Puts count pad buffers in front of the input pin, next to its cell.
  proc add_pads { iterm count } {
    variable block
    variable pad_master
    variable pad_count
    set master [[ord::get_db] findMaster $pad_master]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    for { set k 0 } { $k < $count } { incr k } {
      set net [$iterm getNet]
      set name "clk_pad_$pad_count"
      incr pad_count
      set pad [odb::dbInst_create $block $master $name]
      $pad setLocation [expr {$x - ($k + 1) * [$master getWidth]}] [expr {$y + $row_height}]
      $pad setPlacementStatus PLACED
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      $iterm disconnect
      [$pad findITerm A] connect $net
      [$pad findITerm Y] connect $output
      $iterm connect $output
    }
  }

  # The group and arrival (entry field index: 0 at SS, 3 at FF) that a share of the registers reach.
  proc share_arrival { means index share } {
    set total 0
    dict for {group entry} $means {
      incr total [lindex $entry 1]
    }
    set counted 0
    foreach item [lsort -real -index 1 [lmap {group entry} $means {list $group [lindex $entry $index] [lindex $entry 1]}]] {
      lassign $item group time count
      incr counted $count
      if { $counted >= $share * $total } {
        return [list $group $time]
      }
    }
    error "top_clock_balance.tcl: no arrival reaches $share of the registers"
  }

  # Lowest and highest group mean (entry field index: 0 at SS, 3 at FF).
  proc spread { means index } {
    set times [lsort -real [lmap {group entry} $means {lindex $entry $index}]]
    return [list [lindex $times 0] [lindex $times end]]
  }

  # The region root above a group's pad pin, or "" where the group hangs on no region root.
  proc region_of { iterm } {
    set inst [$iterm getInst]
    if { [string match clk_region_* [$inst getName]] } {
      return $inst
    }
    set net [$iterm getNet]
    while { $net ne "NULL" } {
      set driver [driver_of $net]
      if { $driver eq "NULL" } {
        return ""
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if { [string match clk_region_* $name] } {
        return $inst
      }
      if { [string match clk_trunk_* $name] } {
        return ""
      }
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      if { $input eq "NULL" } {
        return ""
      }
      set net [$input getNet]
    }
    return ""
  }

  # Pads that every group of a region needs go once in front of the region root, where they are
  # common to all of the region's registers: the timing check's reconvergence credit then removes their
  # derate on paths inside the region, which padding each gate apart charged to every such path.
  # Returns the pads added.
  proc pad_regions { clock slow_target fast_target } {
    variable slow_pad_delay
    variable fast_pad_delay
    set needs {}
    set roots {}
    dict for {group entry} [group_means $clock] {
      lassign $entry time count iterm early
      set region [region_of $iterm]
      if { $region eq "" } {
        continue
      }
      set name [$region getName]
      set pads [pad_count $time $early $slow_target $fast_target $slow_pad_delay $fast_pad_delay]
      if { ![dict exists $needs $name] || $pads < [dict get $needs $name] } {
        dict set needs $name $pads
      }
      dict set roots $name $region
    }
    set total 0
    dict for {name pads} $needs {
      if { $pads > 0 } {
        add_pads [[dict get $roots $name] findITerm A] $pads
        incr total $pads
      }
      puts [format "clock balance: region %s %d common pads" $name $pads]
    }
    return $total
  }

  # Rounds of pads on every group of the clock towards its targets at SS and FF, at about 20 ps a pad
  # at SS (16 to 20 ps in the first trials) and 9.5 ps at FF, so the arrivals approach the targets from
  # below. Returns the pads added.
  proc pad_groups { clock slow_target fast_target } {
    variable slow_pad_delay
    variable fast_pad_delay
    set total 0
    for { set round 1 } { $round <= 4 } { incr round } {
      set padded 0
      set groups_padded 0
      dict for {group entry} [group_means $clock] {
        lassign $entry time count iterm early
        set pads [pad_count $time $early $slow_target $fast_target $slow_pad_delay $fast_pad_delay]
        if { $pads > 0 } {
          add_pads $iterm $pads
          incr padded $pads
          incr groups_padded
        }
      }
      puts [format "clock balance round %d: %s %d pads on %d groups" $round $clock $padded $groups_padded]
      incr total $padded
      if { $padded == 0 } {
        break
      }
    }
    return $total
  }
}

# SLICE LEAD
# The slice's mean latency from its clock pin to its port registers, per corner, comes from its views.
set balance_lead {}
foreach corner $::env(CORNERS) {
  set file $::env(SLICE_VIEWS)/srs_slice_$corner.clock
  if { ![file exists $file] } {
    error "top_clock_balance.tcl: no slice latency figures $file"
  }
  set source [open $file]
  set text [read $source]
  close $source
  if { ![regexp {port_registers \d+ min \S+ mean (\S+) max \S+} $text -> lead] } {
    error "top_clock_balance.tcl: no port register latency in $file"
  }
  dict set balance_lead $corner $lead
  puts [format "clock balance: slice lead at %s %.1f ps" $corner $lead]
}
set balance_slice_lead [dict get $balance_lead slow]
set balance_fast_lead [dict get $balance_lead fast]

# TARGET
# clk_core first, the fabric clock at the end. The registers behind each clock gate,
# and each region's registers on no gate, form the groups. The target is the mean arrival that 98% of
# the registers reach before any pad. Groups later than that are named and left as they are, so that
# one stray gate does not delay every other group.
set balance_share 0.98
set balance_means [balance::group_means]
lassign [balance::share_arrival $balance_means 0 $balance_share] balance_target_group balance_target
set balance_fast_target [lindex [balance::share_arrival $balance_means 3 $balance_share] 1]
foreach item [lrange [lsort -real -index 1 [lmap {group entry} $balance_means {list $group [lindex $entry 0] [lindex $entry 1]}]] end-9 end] {
  lassign $item group time count
  puts [format "clock balance: late group %-44s %5d registers, mean %.1f ps" $group $count $time]
}
puts [format "clock balance: %d groups, target %.1f ps at SS (%s), %.1f ps at FF" [dict size $balance_means] \
  $balance_target $balance_target_group $balance_fast_target]

# SLICE GATES ON THE TRUNK
# Each gate stands at its slice's clock pin and is fed from the trunk tap nearest the pin, which lies
# in the same strip; the express feed below brings its clock from the root. The first trial fed the
# far slices from taps early enough for the lead but 134 to 284 um away, with one wire, and their pins
# came out 290 ps late. All
# gates are hung before the groups are padded, so that their load on the trunk is in the groups'
# arrivals.
set balance_row_height [[[lindex [$balance::block getRows] 0] getSite] getHeight]
set balance_taps {}
foreach inst [$balance::block getInsts] {
  if { [string match clk_trunk_* [$inst getName]] } {
    lappend balance_taps $inst
  }
}
set balance_express_pitch [chest::dbu 120.0]
set balance_repeater_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set balance_slices {}
foreach entry $::top_slice_gates {
  lassign $entry gate_name slice_name root_name
  set gate [$balance::block findInst $gate_name]
  set slice [$balance::block findInst $slice_name]
  lassign [[$slice findITerm clk_core] getAvgXY] found x y
  set gate_y [expr {$y + $balance_row_height}]
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $gate_y
  set chosen NULL
  set chosen_distance 0
  foreach tap $balance_taps {
    lassign [$tap getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $gate_y)}]
    if { $chosen eq "NULL" || $distance < $chosen_distance } {
      set chosen $tap
      set chosen_distance $distance
    }
  }
  # EXPRESS FEED
  # The gate is fed from the trunk's root by a chain of its own along the trunk's path to the chosen
  # tap, with a repeater at the trunk driver where the next hop would take the stage beyond
  # express_pitch. Fed from the tap itself, the far slices' pins came through eight trunk stages and
  # four branch heads, at 386 ps at SS unpadded, and set every register's target at 679 ps.
  set path [list $chosen]
  while { 1 } {
    set driver [balance::driver_of [[[lindex $path 0] findITerm A] getNet]]
    if { $driver eq "NULL" || ![string match clk_trunk_* [[$driver getInst] getName]] } {
      break
    }
    set path [linsert $path 0 [$driver getInst]]
  }
  set net [[[lindex $path 0] findITerm Y] getNet]
  lassign [[lindex $path 0] getLocation] last_x last_y
  set points {}
  foreach inst [lrange $path 1 end] {
    lappend points [$inst getLocation]
  }
  lappend points [list [expr {int($x)}] $gate_y]
  set name_stem "clk_feed_[string map {\\ {} [ {} ] {} . _} $slice_name]"
  set steps 0
  foreach point [lrange $points 0 end-1] next [lrange $points 1 end] {
    lassign $point px py
    lassign $next nx ny
    set reach [expr {abs($nx - $last_x) + abs($ny - $last_y)}]
    if { $reach <= $balance_express_pitch } {
      continue
    }
    incr steps
    set repeater [odb::dbInst_create $balance::block $balance_repeater_master "${name_stem}_$steps"]
    $repeater setLocation $px [expr {$py + 2 * $balance_row_height}]
    $repeater setPlacementStatus PLACED
    set output [odb::dbNet_create $balance::block "${name_stem}_$steps"]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    set net $output
    set last_x $px
    set last_y $py
  }
  set chosen_distance [expr {abs($x - $last_x) + abs($gate_y - $last_y)}]
  [$gate findITerm CLK] connect $net
  lappend balance_slices [list $slice_name $gate [$chosen getName] [chest::um $chosen_distance] $steps]
}

# SLICES IN THE TARGET
# A slice pin cannot arrive earlier than its tap, gate and feed allow, so the target is raised where a
# slice's earliest pin plus its lead comes later than the registers' target: the far taps arrived at
# 270 ps at SS in the trials, against 187 ps that the lead left them at a target of 483 ps.
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $balance_slices {
  lassign $entry slice_name
  set earliest_pin [balance::pin_arrival [sta::find_pin $slice_name/clk_core]]
  set earliest_fast_pin [balance::pin_arrival [sta::find_pin $slice_name/clk_core] min]
  set needed [expr {$earliest_pin + $balance_slice_lead}]
  set fast_needed [expr {$earliest_fast_pin + $balance_fast_lead}]
  puts [format "clock balance: %s pin at %.1f ps SS, %.1f ps FF unpadded, needs registers at %.1f ps SS, %.1f ps FF" \
    $slice_name $earliest_pin $earliest_fast_pin $needed $fast_needed]
  if { $needed > $balance_target } {
    set balance_target $needed
    set balance_target_group $slice_name
  }
  set balance_fast_target [expr {max($balance_fast_target, $fast_needed)}]
}
puts [format "clock balance: target %.1f ps at SS (%s), %.1f ps at FF" $balance_target $balance_target_group \
  $balance_fast_target]

# GROUPS TO ONE ARRIVAL
# The share of the pads that all of a region's groups need first, then each group's own remainder.
set balance_region_pads [balance::pad_regions clk_core $balance_target $balance_fast_target]
puts [format "clock balance: %d pads in front of region roots" $balance_region_pads]
balance::pad_groups clk_core $balance_target $balance_fast_target
set balance_means [balance::group_means]
lassign [balance::spread $balance_means 0] balance_low balance_high
lassign [balance::spread $balance_means 3] balance_fast_low balance_fast_high
puts [format "clock balance: %d groups, means %.1f to %.1f ps at SS, %.1f to %.1f ps at FF, %d pads" \
  [dict size $balance_means] $balance_low $balance_high $balance_fast_low $balance_fast_high $balance::pad_count]

# SLICE PADS
proc balance_facing_mean { slice edge } {
  set outputs {}
  set inputs {}
  foreach pin [get_pins -of_objects $slice] {
    set name [get_property $pin lib_pin_name]
    if { $name eq "clk_core" } {
      continue
    }
    if { [get_property $pin direction] eq "output" } {
      lappend outputs $pin
    } else {
      lappend inputs $pin
    }
  }
  set cells {}
  foreach pin [concat [get_fanout -from $outputs -endpoints_only -flat] [get_fanin -to $inputs -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell ne "" && [get_full_name $cell] ne [get_full_name $slice] } {
      lappend cells $cell
    }
  }
  set times {}
  foreach cell [lsort -unique $cells] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      set time [balance::pin_arrival $pin $edge]
      if { $time ne "" } {
        lappend times $time
      }
    }
  }
  if { [llength $times] == 0 } {
    error "top_clock_balance.tcl: no top register facing [get_full_name $slice]"
  }
  return [balance::mean $times]
}

foreach entry $balance_slices {
  lassign $entry slice_name gate tap_name distance steps
  set sta_slice [sta::find_instance $slice_name]
  set facing [balance_facing_mean $sta_slice max]
  set fast_facing [balance_facing_mean $sta_slice min]
  set target [expr {$facing - $balance_slice_lead}]
  set fast_target [expr {$fast_facing - $balance_fast_lead}]
  set pin [sta::find_pin $slice_name/clk_core]
  for { set round 1 } { $round <= 4 } { incr round } {
    estimate_parasitics -placement
    set arrival [balance::pin_arrival $pin]
    set fast_arrival [balance::pin_arrival $pin min]
    set pads [balance::pad_count $arrival $fast_arrival $target $fast_target $balance::slow_pad_delay \
      $balance::fast_pad_delay]
    if { $pads <= 0 } {
      break
    }
    balance::add_pads [$gate findITerm CLK] $pads
  }
  puts [format "clock balance: %s on %s (%.1f um, %d repeaters), pin at %.1f ps SS against %.1f (facing %.1f, lead %.1f), %.1f ps FF against %.1f (facing %.1f, lead %.1f)" \
    $slice_name $tap_name $distance $steps $arrival $target $facing $balance_slice_lead \
    $fast_arrival $fast_target $fast_facing $balance_fast_lead]
}

# FABRIC CLOCK
# Its clock gates root trees of their own, so their groups are padded to one arrival as well. With the
# builder's tree alone the fabric registers spread over 353 ps at SS.
set fabric_means [balance::group_means clk_fabric]
set fabric_target [lindex [balance::spread $fabric_means 0] 1]
set fabric_fast_target [lindex [balance::spread $fabric_means 3] 1]
set fabric_pads [balance::pad_groups clk_fabric $fabric_target $fabric_fast_target]
lassign [balance::spread [balance::group_means clk_fabric] 0] fabric_low fabric_high
puts [format "clock balance: clk_fabric %d groups, target %.1f ps at SS, %.1f ps at FF, means %.1f to %.1f ps at SS, %d pads" \
  [dict size $fabric_means] $fabric_target $fabric_fast_target $fabric_low $fabric_high $fabric_pads]
