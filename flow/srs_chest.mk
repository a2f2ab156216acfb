# SRS_CHEST FLOW
CHEST_WORK    := $(CURDIR)/build/flow_top
CHEST_CONFIG  := $(CURDIR)/flow/srs_chest/config.mk
CHEST_RESULTS := $(CHEST_WORK)/results/asap7/srs_chest/base
CHEST_OUTLINE := $(CHEST_WORK)/outline/srs_slice.lef

# The platform sets DONT_USE_CELLS itself, so the whole list goes on make's command line.
# DFFHQx4 has no scan twin and would survive the swap to SDFH.
CHEST_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

CHEST_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CHEST_CONFIG) WORK_HOME=$(CHEST_WORK) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(CHEST_DONT_USE)"

.PHONY: chest-synth chest-floorplan chest-place chest-cts chest-grt chest-route chest-final chest-gds chest-eco
.PHONY: chest-grt-probe chest-clock-probe chest-cts-trial chest-figures chest-bumps chest-signoff chest-repair-trial chest-grid-drop chest-timing chest-clean chest-image

$(CHEST_OUTLINE): flow/scripts/top_slice_outline.tcl
	tclsh $< $(dir $@)

chest-synth: $(CHEST_OUTLINE)
	$(CHEST_ORFS) synth

chest-floorplan: $(CHEST_OUTLINE)
	$(CHEST_ORFS) floorplan

# CHEST_STAGE=do- runs a stage on the saved database of the one before, without remaking earlier stages
# whose sources have changed since; for chest-place that is floorplan and placement on the saved netlist.
CHEST_STAGE ?=
chest-place: $(CHEST_OUTLINE)
	$(CHEST_ORFS) $(if $(CHEST_STAGE),do-floorplan do-place,place)

chest-cts: $(CHEST_OUTLINE)
	$(CHEST_ORFS) $(CHEST_STAGE)cts

# The top's own global-route stage on the saved tree database: repair on a first global route's
# parasitics (top_grt_repair.tcl), then the route that the detailed router follows (top_grt.tcl).
chest-grt: $(CHEST_OUTLINE)
	$(CHEST_ORFS) --no-print-directory run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_grt_repair.tcl \
	  RUN_LOG_NAME_STEM=4_2_grt_repair
	$(CHEST_ORFS) --no-print-directory run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_grt.tcl RUN_LOG_NAME_STEM=5_1_grt

# Detailed route always runs on the saved global route: the stock target would rebuild 5_1_grt with the
# stock stage, which stops on this design's leftover congestion.
chest-route: $(CHEST_OUTLINE)
	$(CHEST_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

chest-final: $(CHEST_OUTLINE)
	$(CHEST_ORFS) $(if $(CHEST_STAGE),do-finish do-gds,finish)

chest-gds: chest-final

# The ECO stage on the routed top: extraction of 5_route, hold pads on those parasitics with a route of
# the nets that they split (top_eco_hold.tcl, 5_4_eco_hold), extraction again, a second, smaller hold
# round on that extraction (5_5_eco_hold2) and its extraction, then the timing round
# (top_eco_timing.tcl), which writes 6_1_fill in the place of the fill step; the final report and GDS
# follow on its result. It stands in for chest-final and always starts again from 5_route.
# The second round takes out a clock pad above a launch register with a setup miss where the
# registers below it have the room (ECO_CLOCK_BYPASS), and pads endpoints fed by a slice to 35 ps
# more than the others, since the slice's views read hold there later than the flat netlist does
# (ECO_SLICE_HOLD_EXTRA; top_hold_pads.tcl): 9.5% of the fast view's longest clock-to-output arc,
# 357.5 ps at tap_data[16]. CHEST_ECO_FROM=2 starts at the second round, on a
# saved 5_4_eco_hold and its extraction.
CHEST_ECO_FROM ?= 1
chest-eco: $(CHEST_OUTLINE)
ifeq ($(CHEST_ECO_FROM),1)
	$(CHEST_ORFS) --no-print-directory run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_extract.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_extract
	$(CHEST_ORFS) --no-print-directory run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_hold.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_hold
	$(CHEST_ORFS) --no-print-directory run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_extract.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_extract_hold ECO_INPUT=5_4_eco_hold
endif
	$(CHEST_ORFS) --no-print-directory run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_hold.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco_hold2 ECO_INPUT=5_4_eco_hold ECO_OUTPUT=5_5_eco_hold2 \
	  ECO_CLOCK_BYPASS=1 ECO_SLICE_HOLD_EXTRA=35
	$(CHEST_ORFS) --no-print-directory run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_extract.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_extract_hold2 ECO_INPUT=5_5_eco_hold2
	$(CHEST_ORFS) --no-print-directory run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_timing.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_timing ECO_INPUT=5_5_eco_hold2
	$(CHEST_ORFS) --no-print-directory do-6_final.sdc do-6_report do-gds

# Slack, tree and cell figures of one stage's database, one corner a session.
CHEST_FIGURES_STAGE ?= 6_final
chest-figures: $(CHEST_OUTLINE)
	for corner in slow fast; do \
	  FIGURES_CORNER=$$corner FIGURES_DB=$(CHEST_RESULTS)/$(CHEST_FIGURES_STAGE).odb \
	  FIGURES_SPEF=$(CHEST_RESULTS)/$(CHEST_FIGURES_STAGE).spef \
	  $(CHEST_ORFS) --no-print-directory run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_figures.tcl \
	    RUN_LOG_NAME_STEM=figures_$(CHEST_FIGURES_STAGE)_$$corner || exit 1; \
	done

# Supply feed points for sign-off's drop analysis, from the bump plan and the M9 straps.
chest-bumps: $(CHEST_RESULTS)/6_final.odb
	BUMPS_DB=$< BUMPS_TOML=signoff/srs_chest_bumps.toml \
	  openroad -exit -no_init -threads $(THREADS) flow/scripts/top_bumps.tcl

# Sign-off of the routed top, on the slice layout that its GDS merged.
CHEST_SLICE_VARIANT = $(if $(wildcard $(SLICE_WORK)/results/asap7/srs_slice/eco/6_final.gds),eco,base)
chest-signoff:
	signoff run signoff/srs_chest.toml -D slice_variant=$(CHEST_SLICE_VARIANT) --out build/signoff_full/srs_chest

# Builds the tree on the placed database with extra arguments and reports skew and hold ahead of repair.
CTS_TRIAL_ARGS ?=
CTS_TRIAL_NAME ?= cts_trial
chest-cts-trial: $(CHEST_OUTLINE)
	$(CHEST_ORFS) --no-print-directory run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_cts_trial.tcl \
	  RUN_LOG_NAME_STEM=$(CTS_TRIAL_NAME) CTS_TRIAL_ARGS="$(CTS_TRIAL_ARGS)"

# Setup repair in func on the placed database, ahead of the clock tree, to judge the placement with
# SLVT allowed. The database is not written back.
chest-repair-trial: $(CHEST_OUTLINE)
	$(CHEST_ORFS) --no-print-directory run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_repair_trial.tcl \
	  RUN_LOG_NAME_STEM=repair_trial TIMING_DB=$(CHEST_RESULTS)/3_place.odb

chest-grid-drop: $(CHEST_OUTLINE)
	$(CHEST_ORFS) --no-print-directory run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_grid_drop.tcl \
	  RUN_LOG_NAME_STEM=grid_drop GRID_DB=$(CHEST_RESULTS)/2_floorplan.odb

# One global route of a saved stage, not written back: overflow before rip-up (PROBE_ITER=0) or after
# a few iterations, at the adjustment PROBE_ADJ.
PROBE_STAGE ?= 3_place
PROBE_ADJ ?= 0.25
PROBE_ITER ?= 0
PROBE_ADJ_M7 ?= $(PROBE_ADJ)
chest-grt-probe: $(CHEST_OUTLINE)
	$(CHEST_ORFS) --no-print-directory run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_grt_probe.tcl \
	  RUN_LOG_NAME_STEM=grt_probe_$(PROBE_STAGE)_$(PROBE_ADJ)_$(PROBE_ADJ_M7)_$(PROBE_ITER) \
	  PROBE_DB=$(CHEST_RESULTS)/$(PROBE_STAGE).odb PROBE_ADJ=$(PROBE_ADJ) PROBE_ADJ_M7=$(PROBE_ADJ_M7) PROBE_ITER=$(PROBE_ITER)

# Clock arrivals at every register and placed clock driver of a saved stage, on its global route's
# parasitics, or on PROBE_SPEF where given (top_clock_probe.tcl).
PROBE_SPEF ?=
chest-clock-probe: $(CHEST_OUTLINE)
	$(CHEST_ORFS) --no-print-directory run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_clock_probe.tcl \
	  RUN_LOG_NAME_STEM=clock_probe_$(PROBE_STAGE) PROBE_DB=$(CHEST_RESULTS)/$(PROBE_STAGE).odb PROBE_SPEF=$(PROBE_SPEF) \
	  PROBE_OUT=$(CHEST_WORK)/clock_probe_$(PROBE_STAGE)$(if $(PROBE_SPEF),_spef).tsv

chest-timing: $(CHEST_OUTLINE)
	$(CHEST_ORFS) --no-print-directory run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_timing.tcl \
	  RUN_LOG_NAME_STEM=timing TIMING_DB=$(CHEST_RESULTS)/3_place.odb

chest-clean:
	rm -rf $(CHEST_WORK)/results $(CHEST_WORK)/logs $(CHEST_WORK)/objects $(CHEST_WORK)/reports

# Picture of the top's latest stage for the README, drawn by the slice's image script.
CHEST_IMAGE_STAGE ?= 6_final
chest-image: $(CHEST_RESULTS)/$(CHEST_IMAGE_STAGE).odb
	@mkdir -p $(CHEST_WORK)/image
	IMAGE_DB=$< IMAGE_FILE=$(CHEST_WORK)/image/srs_chest.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/scripts/slice_image.tcl
	convert $(CHEST_WORK)/image/srs_chest.png -resize 25% -colors 32 doc/images/srs_chest.png
