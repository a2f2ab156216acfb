# M8 and M9 resistances from the extraction rules, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# No net shares its name with an instance in the written netlist.
source [file join [file dirname [info script]] top_net_names.tcl]
