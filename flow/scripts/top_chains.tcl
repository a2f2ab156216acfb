# The top's own flops form chains 32 to 36 on clk_core and chain 37 on clk_fabric. Chains 0 to 31 run
# through the slices and are wired in the RTL.
set block [ord::get_db_block]
set chain_limit 2000

proc scan_flops_of { clock } {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# Both pins of a chain stand on the south edge. The chain's flops are split at their middle x: the west
# half is walked in bands of 10 um from south to north, the east half from north to south, each band
# alternately west and east, so the chain starts and ends at its south end and is short on wire. A
# chain walked north to south only began up to 700 um from its scan_in pin, and that wire took the
# first flop's scan input 13.5 ps past setup at SS in scan_capture. A chain never ends on the first
# stage of a synchronizer, since that stage feeds scan_out straight from another clock domain.
proc band_order { block flops direction } {
  set band [expr {10 * [$block getDefUnits]}]
  set ordered {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -$direction -index 0 $ordered]
  return [lmap entry $ordered {lindex $entry 2}]
}

proc stitch_chain { block flops chain } {
  set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  set ordered [concat [band_order $block [lrange $by_x 0 [expr {$half - 1}]] increasing] \
    [band_order $block [lrange $by_x $half end] decreasing]]
  if { [string match *sync*/first* [[lindex $ordered end] getName]] } {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
  }

  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set previous [$input getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $previous
  }
  set position 0
  foreach flop $ordered {
    [$flop findITerm SI] connect $previous
    set q [$flop findITerm QN]
    set previous [$q getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $q connect $previous
    }
    incr position
  }
  set old [$output getNet]
  $output disconnect
  $output connect $previous
  remove_idle_tie $old
  puts "Scan chain $chain: $position flops"
}

source [file join [file dirname [info script]] scan.tcl]

# SCAN OUTPUT STAGE
# The register behind each slice's scan_out shifts its own chain's data: its scan input joins its data
# input, and it stays off the top's chains.
set stage_flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "srs_slice" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![string match scan_out* [[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if { [string match SDFH* [[$flop getMaster] getName]] && [[$load getMTerm] getName] eq "D" } {
        [$flop findITerm SI] connect $net
        lappend stage_flops $flop
      }
    }
  }
}
if { [llength $stage_flops] != 32 } {
  error "top_chains.tcl: [llength $stage_flops] scan output stage registers found, 32 expected"
}

set core_flops {}
foreach flop [scan_flops_of clk_core] {
  if { $flop ni $stage_flops } {
    lappend core_flops $flop
  }
}
set fabric_flops [scan_flops_of clk_fabric]
set core_chains {32 33 34 35 36}
set length [expr {([llength $core_flops] + 4) / 5}]
set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $core_flops]
foreach chain $core_chains {
  set first [expr {($chain - 32) * $length}]
  stitch_chain $block [lrange $sorted $first [expr {$first + $length - 1}]] $chain
}
stitch_chain $block $fabric_flops 37

foreach {domain count} [list clk_core $length clk_fabric [llength $fabric_flops]] {
  if { $count > $chain_limit } {
    puts "WARNING: $domain chains hold $count flops each, over the limit of $chain_limit"
  }
}
