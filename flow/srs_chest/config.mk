export DESIGN_NAME     = srs_chest
export DESIGN_NICKNAME = srs_chest
export PLATFORM        = asap7

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
CHEST_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# SLICE VIEWS
# The slice's own abstract and timing views are used once its flow has written them. Until then the
# planned outline from top_slice_outline.tcl stands in.
export SLICE_VIEWS ?= $(PROJECT_ROOT)/build/flow_slice/views
ifeq ($(wildcard $(SLICE_VIEWS)/srs_slice.lef),)
  SLICE_LEF      = $(PROJECT_ROOT)/build/flow_top/outline/srs_slice.lef
  SLICE_SLOW_LIB = $(PROJECT_ROOT)/build/flow_top/outline/srs_slice.lib
  SLICE_FAST_LIB = $(PROJECT_ROOT)/build/flow_top/outline/srs_slice.lib
else
  SLICE_LEF      = $(SLICE_VIEWS)/srs_slice.lef
  SLICE_SLOW_LIB = $(SLICE_VIEWS)/srs_slice_slow.lib
  SLICE_FAST_LIB = $(SLICE_VIEWS)/srs_slice_fast.lib
endif

# SOURCES
# The slice is read from its Liberty view only, so synthesis keeps it as a black box.
CHEST_VERILOG ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.v)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.v))
export VERILOG_FILES = $(CHEST_VERILOG)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/srs_chest.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SLICE_SLOW_LIB)

# LIBRARIES AND CORNERS
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SLICE_FAST_LIB)

# SYNTHESIS
export SYNTH_SCRIPT            = $(CHEST_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1017.2
# The RTL comparison pairs flops by name, and state machine recoding gave recoded flops the
# names of bits that they did not hold.
export SYNTH_KEEP_REGISTER_NAMES = 1

# FLOORPLAN
# The die is the bounding box of the L. The notch, the hub and every macro position are derived from
# the slice outline in top_floorplan.tcl and top_macros.tcl.
export DIE_AREA            = 0 0 552.96 720.9
export CORE_AREA           = 1.08 1.08 551.88 719.82
export POST_FLOORPLAN_TCL  = $(CHEST_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(CHEST_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(CHEST_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL        = $(CHEST_SCRIPTS)/top_pdn_post.tcl

# PLACEMENT
export PLACE_DENSITY                 = 0.55
export PRE_GLOBAL_PLACE_TCL          = $(CHEST_SCRIPTS)/top_place.tcl
export POST_GLOBAL_PLACE_TCL         = $(CHEST_SCRIPTS)/top_chains.tcl
export PRE_DETAIL_PLACE_TCL          = $(CHEST_SCRIPTS)/top_notch_clear.tcl
export POST_DETAIL_PLACE_TCL         = $(CHEST_SCRIPTS)/global_connect.tcl
# Repair buffers the notch-edge pins from where they stand, inside the notch's blockage, and a
# BUFx24 there lay 26 um from the nearest legal site, past the stock window.
export DETAIL_PLACEMENT_ARGS         = -max_displacement {60 20}
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# CLOCK TREE
# The hooks read the SDC again once the tree is built, and SDC_FILE is unset by then.
export CHEST_SDC              = $(PROJECT_ROOT)/constraints/srs_chest.sdc
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# Smaller leaf clusters: hold misses at the tree fell from 3,122 to 3,049 endpoints.
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 50
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(CHEST_SCRIPTS)/top_cts_setup.tcl
export POST_CTS_TCL           = $(CHEST_SCRIPTS)/top_cts.tcl
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10

# ROUTING
# M8 and M9 carry the bump mesh and nothing else.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export POST_GLOBAL_ROUTE_TCL = $(CHEST_SCRIPTS)/global_connect.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(CHEST_SCRIPTS)/top_grt_setup.tcl
# Overflow after 5, 10, 15, 20, 25 and 30 iterations of one round: 694, 459, 571, 597, 795, 782.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
# The stage's repair after routing took 18 minutes for repair_design alone and had not ended when the
# first pass stopped; the tree stage's repair already ran on placement parasitics. What routing leaves
# goes to the ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_FILLCELL_TCL     = $(CHEST_SCRIPTS)/global_connect.tcl
# The matrix SRAMs' slots, pin-side halos and tracks, checked (and set on a database from an older
# floorplan) before the detailed route.
export PRE_DETAIL_ROUTE_TCL  = $(CHEST_SCRIPTS)/top_sram_access.tcl
# The detailed route runs to zero violations or to the router's own last round (the stock limit of
# 64), not to a fixed round. The first full pass stopped after round 3 (20,129, 6,590, 5,692 and
# 3,849 violations in 51 minutes at 12 threads), with 89% of what was left in the old readout channel.

# FINISHING
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(CHEST_SCRIPTS)/top_final.tcl

# The slice's GDS is the metal ECO's once that exists, else the base layout's. The fakerams have no
# layout in the platform and stay empty cells.
SLICE_FLOW_RESULTS ?= $(PROJECT_ROOT)/build/flow_slice/results/asap7/srs_slice
SLICE_GDS ?= $(firstword $(wildcard $(SLICE_FLOW_RESULTS)/eco/6_final.gds) $(SLICE_FLOW_RESULTS)/base/6_final.gds)
export ADDITIONAL_GDS = $(SLICE_GDS)
