# CLOCK PADS FOR USEFUL SKEW ON THE ROUTED TOP
# Sourced by top_eco_hold.tcl, which calls skew_pads ahead of its hold pads, on the extracted route.
#
# On the routed top of e105bb1, sign-off's two setup misses at SS (-21.5 and -1.2 ps, both in func and
# scan_capture) ran from u_cordic/g_stage[1].x0[3] to u_cordic/stage_y[51] and [50]: 0.91 ns of logic,
# launched on the clock region under the hub at 670 ps of insertion and captured on the hub's region
# at 565 ps, so 82 ps of the period went to skew after pessimism removal. No cell on those paths had
# an SLVT twin left. The capture register can take a later clock where the paths that it launches
# have the room: each register whose data pin misses the setup target gets a BUFx2 chain in front of
# its clock pin, where the chain keeps both its launched paths (the worst setup slack of its outputs)
# over the target at SS and the hold slack of its data pins at or over the hold pads' target at FF.
#
# Delays of one BUFx2 on a clock pin with a single register as its load, read from that sign-off's
# clock paths (clk_pad_*): 16.4 to 20.7 ps at SS. The chain is counted with the least delay and its
# cost to the launched paths with 20 ps at SS; at FF it is 10 ps for hold, above the 9.5 ps of
# top_hold_pads.tcl. Ports' registers are left alone, since sign-off bounds their clock skew; so are
# clock gates and the slices, whose clock delays a whole branch.
#
# Slacks are read pin by pin (slack_max, slack_min). After these edits the session's worst slack
# (sta::worst_slack_cmd) read -2,883.6 ps at u_cordic/stage_y[51]/D while that pin's own slack read
# -39.1 ps and no path under -100 ps was found (a session on a copy of the e105bb1 route): the
# design-wide figure is stale after netlist edits and is not used here.
#
# Returns the buffers added; their nets take the clock net's signal type.
proc skew_pad_port_register { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    # One buffer or inverter between the register and the port, as buffer_ports and repair leave them.
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell eq $inst || ![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]] } {
        continue
      }
      foreach far [$cell getITerms] {
        set far_net [$far getNet]
        if { $far_net ne "NULL" && $far_net ne $net && [llength [$far_net getBTerms]] > 0 } {
          return 1
        }
      }
    }
  }
  return 0
}

# The registers with a pin of pins under target_ps of setup slack, by name: {database instance, worst
# slack of those pins, STA instance}.
proc skew_worst_registers { pins target_ps } {
  set registers {}
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    if { $setup eq "" || $setup eq "INF" || $setup >= $target_ps } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" } {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if { ![dict exists $registers $name] || $setup < [lindex [dict get $registers $name] 1] } {
      dict set registers $name [list $inst $setup [$pin instance]]
    }
  }
  return $registers
}

proc skew_pads { block prefix { setup_target_ps 5.0 } { hold_target_ps 8.0 } } {
  set gain_ps 16.0
  set slow_cost_ps 20.0
  set fast_cost_ps 10.0
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  # The worst setup slack of each register's data pins, under the target.
  set registers [skew_worst_registers [all_registers -data_pins] $setup_target_ps]
  set buffers 0
  set padded 0
  set left {}
  dict for {name entry} $registers {
    lassign $entry inst setup_ps sta_inst
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^(SDF|DFF)} $master_name] } {
      lappend left "$name ($master_name)"
      continue
    }
    if { [skew_pad_port_register $inst] } {
      lappend left "$name (port register)"
      continue
    }
    set launch ""
    set hold ""
    foreach pin [get_pins -of_objects $sta_inst] {
      set pin_name [get_full_name $pin]
      if { [regexp {/CLK$} $pin_name] } {
        continue
      }
      if { [get_property $pin direction] eq "output" } {
        set slack [get_property $pin slack_max]
        if { $slack ne "" && $slack ne "INF" && ($launch eq "" || $slack < $launch) } {
          set launch $slack
        }
      } else {
        set slack [get_property $pin slack_min]
        if { $slack ne "" && $slack ne "INF" && ($hold eq "" || $slack < $hold) } {
          set hold $slack
        }
      }
    }
    set clock_iterm [$inst findITerm CLK]
    if { $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" } {
      lappend left "$name (no clock pin)"
      continue
    }
    set count [expr {int(ceil(($setup_target_ps - $setup_ps) / $gain_ps))}]
    set launch_room [expr {$launch eq "" ? $count : int(floor(($launch - $setup_target_ps) / $slow_cost_ps))}]
    set hold_room [expr {$hold eq "" ? $count : int(floor(($hold - $hold_target_ps) / $fast_cost_ps))}]
    if { $launch_room < $count || $hold_room < $count } {
      lappend left [format "%s (setup %.1f ps, needs %d, launched paths %s ps, hold %s ps)" $name $setup_ps \
        $count [expr {$launch eq "" ? "none" : [format %.1f $launch]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
      continue
    }
    # The chain of top_hold_pads.tcl (sourced before this file), its nets typed as the clock net.
    pad_chain $block $master "${prefix}_${padded}" $clock_iterm $clock_iterm $count \
      [[$clock_iterm getNet] getSigType]
    incr buffers $count
    puts [format "skew pads %s: %s setup %.1f ps, %d pads" $prefix $name $setup_ps $count]
    incr padded
  }
  puts "skew pads $prefix: [dict size $registers] registers under $setup_target_ps ps of setup,\
    $buffers buffers on $padded clock pins, [llength $left] left"
  foreach entry [lrange $left 0 29] {
    puts "skew pads $prefix: left $entry"
  }
  return $buffers
}

# CLOCK PADS TAKEN OUT ON THE LAUNCH SIDE
# Called by top_eco_hold.tcl ahead of skew_pads where ECO_CLOCK_BYPASS is set. On the 1cf0878 layout
# sign-off's one setup miss (-19.3 ps at SS) still ran from u_cordic/g_stage[1].x0[3] to stage_y[51]:
# the capture register had no room for a clock pad (its own launched paths -7.2 ps), but the launch
# register's clock passes one BUFx2 balance pad of the tree stage (clk_pad_432, 29.4 ps at SS) ahead
# of the clock gate that feeds it and 11 more registers, whose data pins keep over 200 ps of setup
# (a session on a copy of 5_4_eco_hold). Taking such a pad out moves every register below it earlier
# by the pad's delay: the paths that they launch gain it at SS, the paths that they capture (gate
# enables included) lose it, and the hold of their launched paths loses its fast delay, which the
# hold pads that follow give back where it falls under their target.
#
# For each register whose outputs miss the setup target, the first BUFx2 with a single load above
# its clock pin (through clock buffers and gates) is taken out where every register and gate enable
# below it keeps the setup target plus the pad's delay at SS, and none is a port's register or a
# slice. Returns the nets whose pins changed, for the route.
# The register and clock gate instances under a clock net, or the word "blocked" where a slice or an
# unknown cell is found there.
proc skew_bypass_fanout { net depth } {
  set found {}
  # A clock load cell's open output.
  if { $net eq "NULL" } {
    return {}
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] || $depth > 8 } {
      return blocked
    }
    if { [regexp {^(SDF|DFF)} $name] } {
      lappend found $inst
      continue
    }
    if { [regexp {^ICG} $name] } {
      lappend found $inst
      set below [skew_bypass_fanout [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
    } elseif { [regexp {^(BUF|INV)} $name] } {
      set below [skew_bypass_fanout [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } else {
      return blocked
    }
    if { $below eq "blocked" } {
      return blocked
    }
    lappend found {*}$below
  }
  return $found
}

# The worst slack_max of an STA instance's pins of one direction, or "" where none has a check.
proc skew_bypass_worst { sta_inst direction } {
  set worst ""
  foreach pin [get_pins -of_objects $sta_inst] {
    if { [regexp {/(CLK|GCLK)$} [get_full_name $pin]] || [get_property $pin direction] ne $direction } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

proc skew_bypass { block { setup_target_ps 5.0 } } {
  set pads {}
  set left {}
  foreach entry [dict values [skew_worst_registers [all_registers -output_pins] $setup_target_ps]] {
    lassign $entry inst launch
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    # Up the clock to the first single-load BUFx2.
    set net [$iterm getNet]
    set pad ""
    for { set depth 0 } { $depth < 8 && $pad eq "" } { incr depth } {
      set driver ""
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver [$other getInst]
        }
      }
      if { $driver eq "" } {
        break
      }
      set name [[$driver getMaster] getName]
      if { [regexp {^BUFx2_} $name] && [llength [$net getITerms]] == 2 } {
        set pad $driver
      } elseif { [regexp {^ICG} $name] } {
        set net [[$driver findITerm CLK] getNet]
      } elseif { [regexp {^(BUF|INV)} $name] } {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
      if { $net eq "NULL" } {
        break
      }
    }
    if { $pad eq "" } {
      lappend left "[[$iterm getInst] getName] (no single-load pad above its clock)"
      continue
    }
    dict lappend pads [$pad getName] [format "%s %.1f" [[$iterm getInst] getName] $launch]
  }
  set touched {}
  dict for {pad_name launched} $pads {
    set pad [$block findInst $pad_name]
    set in_net [[$pad findITerm A] getNet]
    set out_net [[$pad findITerm Y] getNet]
    # Database names carry the escapes that the timer's patterns need.
    set in_pin [get_pins "$pad_name/A"]
    set out_pin [get_pins "$pad_name/Y"]
    set delay_ps [expr {[get_property $out_pin arrival_max_rise] - [get_property $in_pin arrival_max_rise]}]
    set fanout [skew_bypass_fanout $out_net 0]
    if { $fanout eq "blocked" } {
      lappend left "$pad_name (a slice or an unknown cell below it)"
      continue
    }
    set capture ""
    set port 0
    foreach inst $fanout {
      if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [skew_pad_port_register $inst] } {
        set port 1
      }
      set slack [skew_bypass_worst [get_cells [$inst getName]] input]
      if { $slack ne "" && ($capture eq "" || $slack < $capture) } {
        set capture $slack
      }
    }
    if { $port } {
      lappend left "$pad_name (a port's register below it)"
      continue
    }
    if { $capture ne "" && $capture < $setup_target_ps + $delay_ps } {
      lappend left [format "%s (%.1f ps; captured paths below it %.1f ps)" $pad_name $delay_ps $capture]
      continue
    }
    set loads {}
    foreach other [$out_net getITerms] {
      if { [$other getInst] ne $pad } {
        lappend loads $other
      }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $out_net
    foreach load $loads {
      $load connect $in_net
    }
    dict set touched [$in_net getName] $in_net
    puts [format "skew bypass: %s out (%.1f ps at SS), %d registers and gates below it, captured paths %s ps,\
      launch misses %s" $pad_name $delay_ps [llength $fanout] \
      [expr {$capture eq "" ? "none" : [format %.1f $capture]}] [join [lrange $launched 0 5] ", "]]
  }
  puts "skew bypass: [dict size $pads] pads above registers under $setup_target_ps ps of launched setup,\
    [dict size $touched] taken out, [llength $left] left"
  foreach entry [lrange $left 0 29] {
    puts "skew bypass: left $entry"
  }
  return $touched
}
