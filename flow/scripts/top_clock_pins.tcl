# Stops the stage if any register or clock gate has its clock pin (CLK) on no net.
#
# The tree stage's repair cloned a clock gate of the fabric clock (clone_1_u_ahb_regs/_3428_, on
# clonenet_1_clk_gated_51) and left the copy's CLK pin on no net, so the registers that it took over
# had no clock; sign-off's structure check found it on the routed top as an undriven pin. Gate
# cloning is off in the repair since (SKIP_GATE_CLONING in config.mk), and this check holds it.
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
