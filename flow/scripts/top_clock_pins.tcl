# Stops the stage if any register or clock gate has its clock pin (CLK) on no net.
#
# The clock stage of 5721609 left a copy of a fabric clock gate (clone_1_u_ahb_regs/_3428_, on
# clonenet_1_clk_gated_51) with its CLK pin on no net, so the registers that it took over had no
# clock; sign-off's structure, equivalence and gate-level runs failed on it in the routed top. The copy
# comes from the tree builder's clock-gate cloning, and top_cts.tcl now puts each such copy on its
# original's tree ("Gate copies left off the tree"). This check stays behind that step: it stops the
# stage if any register or clock gate is still left without a clock net.
set clock_pins_block [ord::get_db_block]
set clock_pins_open {}
foreach inst [$clock_pins_block getInsts] {
  set iterm [$inst findITerm CLK]
  if { $iterm ne "NULL" && [$iterm getNet] eq "NULL" } {
    lappend clock_pins_open [$inst getName]
  }
}
if { [llength $clock_pins_open] > 0 } {
  error "top_clock_pins.tcl: [llength $clock_pins_open] clock pins on no net: [lrange $clock_pins_open 0 9]"
}
puts "top_clock_pins: every CLK pin is on a net"
