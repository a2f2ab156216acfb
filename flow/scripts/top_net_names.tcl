# Gives every net that shares its name with an instance the suffix _net, so that the written netlist
# declares no wire and cell under one name. The clock scripts name each placed driver's output net
# after the driver (clk_trunk_*, clk_region_*, clk_feed_*, clk_pad_*, clk_sram_*), which the database
# allows and Verilog does not: sign-off's netlist reader stopped on the first of them
# ("Cannot add cell clk_feed_g_slice0_u_slice_1 because a signal with the same name was already
# created"). The tree builder is given those nets by name, so they keep their names until the final
# report, which sources this (top_final.tcl) before it writes the netlist, DEF and SPEF.
set names_block [ord::get_db_block]
set names_renamed 0
foreach net [$names_block getNets] {
  set name [$net getName]
  if { [$names_block findInst $name] eq "NULL" } {
    continue
  }
  set new_name "${name}_net"
  if { [$names_block findNet $new_name] ne "NULL" || [$names_block findInst $new_name] ne "NULL" } {
    error "top_net_names.tcl: $new_name is taken"
  }
  $net rename $new_name
  incr names_renamed
}
puts "top_net_names: $names_renamed nets renamed apart from the instances that they shared a name with"
