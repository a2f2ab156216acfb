# TOP ECO, EXTRACTION
# The routed top's parasitics for the ECO's timing round (top_eco_timing.tcl), in a session of their
# own: extract_parasitics drops the detailed router's patches from the wires it reads, so a database
# written after it loses them. The first ECO wrote its result from the session that had extracted;
# sign-off's routing check found no patch on any wire of that layout and 5,424 corner-spacing markers
# on M2 to M7, where the router had reported none. Nothing is written here but the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_INPUT names the database: the routed top (5_route, whose SPEF is 6_0_eco.spef) unless set, or
# the hold round's result (5_4_eco_hold, top_eco_hold.tcl; 6_0_eco_5_4_eco_hold.spef).
source [file join [file dirname [info script]] top_eco_files.tcl]
set eco_input [eco_files::input]
load_design $eco_input.odb $eco_input.sdc
set eco_spef [eco_files::spef $eco_input]
# Nets that share their name with an instance (clock drivers' and hold pads' outputs) get the final
# report's names first: the timer reads a SPEF node "name:8" of such a net as a pin of the instance, so
# the ECO round had no parasitics on them (3,000 "pin not found" warnings in its first session).
source [file join [file dirname [info script]] top_net_names.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
file delete $::env(DESIGN_NAME).totCap
puts "top eco extract: wrote [file tail $eco_spef] of $eco_input"
