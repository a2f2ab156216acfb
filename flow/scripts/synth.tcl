source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE
# Where flops must keep their RTL names, state machines keep their RTL encoding. A recoded machine
# names its flops after the register, but they no longer hold its bits: a CORDIC register that loaded
# only two values kept one flop, named for bit 1, that held bit 15.
set fsm_args {}
if { [env_var_equals SYNTH_KEEP_REGISTER_NAMES 1] } {
  lappend fsm_args -nofsm
}

synth -run :fine {*}$fsm_args
if { $::env(SYNTH_HIERARCHICAL) } {
  keep_hierarchy
}
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS) {*}$fsm_args

# FINE
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
renames -wire
opt -purge

if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# CLOCK GATES
# SE is tied low here and moved to the scan_en net by the flow after floorplan, so that shift clocks every flop.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE

# MAPPING
# Logic maps to the primary threshold only. SLVT enters later through repair, where a path needs it.
set map_libs {}
foreach lib $::env(LIB_FILES) {
  if { ![string match *SLVT* $lib] } {
    lappend map_libs -liberty $lib
  }
}

dfflibmap {*}$map_libs {*}$lib_dont_use_args
opt
setundef -zero

abc -script $abc_script {*}$map_libs {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
