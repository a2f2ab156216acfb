# PHYSICAL CHECKS
PHYS_WORK ?= $(CURDIR)/build/phys_checks

# The slice's ECO variant replaces its base once it has a final database.
PHYS_SLICE_VARIANT ?= $(if $(wildcard $(SLICE_WORK)/results/asap7/srs_slice/eco/6_final.odb),eco,base)
PHYS_SLICE_DIR ?= $(SLICE_WORK)/results/asap7/srs_slice/$(PHYS_SLICE_VARIANT)
PHYS_SLICE_DB ?= $(PHYS_SLICE_DIR)/6_final.odb
PHYS_SLICE_SPEF ?= $(PHYS_SLICE_DIR)/6_final.spef
PHYS_SLICE_NETLIST ?= $(PHYS_SLICE_DIR)/6_final.v

# The top is judged on its latest stage until its final database exists.
PHYS_CHEST_STAGES := 6_final 5_route 5_1_grt 4_cts 3_place 2_floorplan
PHYS_CHEST_DB ?= $(firstword $(wildcard $(foreach stage,$(PHYS_CHEST_STAGES),$(CHEST_RESULTS)/$(stage).odb)))
PHYS_CHEST_SPEF ?= $(CHEST_RESULTS)/6_final.spef
PHYS_CHEST_NETLIST ?= $(CHEST_RESULTS)/6_final.v

# One ORFS session a corner, so that each gets its corner's Liberty files alone.
PHYS_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory NUM_CORES=1 run

.PHONY: check-phys-slice check-phys-chest check-flat-timing

check-phys-slice:
	@mkdir -p $(PHYS_WORK)/slice
	@status=0; \
	PHYS_DB=$(PHYS_SLICE_DB) PHYS_LEVEL=slice \
	  openroad -exit -no_init -threads 1 checks/phys_level.tcl > $(PHYS_WORK)/slice/level.log 2>&1 || status=1; \
	grep -E '^(pass|FAIL|note|phys_)' $(PHYS_WORK)/slice/level.log; \
	for corner in slow fast; do \
	  PHYS_DB=$(PHYS_SLICE_DB) PHYS_SPEF=$(PHYS_SLICE_SPEF) PHYS_LEVEL=slice PHYS_CORNER=$$corner \
	  PHYS_SDC=$(CURDIR)/constraints/srs_slice.sdc PHYS_FIGURES=$(PHYS_WORK)/slice/clock_$$corner.txt \
	  $(PHYS_ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(PHYS_WORK)/slice \
	    RUN_SCRIPT=$(CURDIR)/checks/phys_clock.tcl RUN_LOG_NAME_STEM=clock_$$corner > /dev/null 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|clk_|phys_)' $(PHYS_WORK)/slice/logs/asap7/srs_slice/base/clock_$$corner.log; \
	done; \
	exit $$status

# The slice's clock figures at each corner come from check-phys-slice.
check-phys-chest:
	@mkdir -p $(PHYS_WORK)/chest
	@test -n "$(PHYS_CHEST_DB)" || { echo "FAIL setup: the top has no database"; exit 1; }
	@status=0; \
	echo "top database $(PHYS_CHEST_DB)"; \
	PHYS_DB=$(PHYS_CHEST_DB) PHYS_LEVEL=chest \
	  openroad -exit -no_init -threads 1 checks/phys_level.tcl > $(PHYS_WORK)/chest/level.log 2>&1 || status=1; \
	grep -E '^(pass|FAIL|note|phys_)' $(PHYS_WORK)/chest/level.log; \
	for corner in slow fast; do \
	  PHYS_DB=$(PHYS_CHEST_DB) PHYS_SPEF=$(PHYS_CHEST_SPEF) PHYS_LEVEL=chest PHYS_CORNER=$$corner \
	  PHYS_SDC=$(CURDIR)/constraints/srs_chest.sdc PHYS_FIGURES=$(PHYS_WORK)/chest/clock_$$corner.txt \
	  PHYS_SLICE_FIGURES=$(PHYS_WORK)/slice/clock_$$corner.txt \
	  $(PHYS_ORFS) DESIGN_CONFIG=$(CHEST_CONFIG) WORK_HOME=$(PHYS_WORK)/chest \
	    RUN_SCRIPT=$(CURDIR)/checks/phys_clock.tcl RUN_LOG_NAME_STEM=clock_$$corner > /dev/null 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|clk_|phys_)' $(PHYS_WORK)/chest/logs/asap7/srs_chest/base/clock_$$corner.log; \
	done; \
	exit $$status

# FLAT TIMING
# The top's final netlist with the slice's linked in place of its view. Without FLAT_SLICE_ONLY the
# top's final netlist must exist.
FLAT_MODES := func scan_shift scan_capture
FLAT_CORNERS := slow fast
FLAT_JOBS ?= 1
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))
FLAT_LIBS = $(shell $(MAKE) -s -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(PHYS_WORK)/flat \
  print-$(1)_LIB_FILES | sed 's/^$(1)_LIB_FILES: //') $(PLATFORM_LIBS)/fakeram7_256x256.lib
PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

FLAT_SLICE_SDC ?= $(CURDIR)/constraints/srs_slice.sdc
FLAT_CHEST_SDC ?= $(CURDIR)/constraints/srs_chest.sdc

ifdef FLAT_SLICE_ONLY
FLAT_DIR = $(PHYS_WORK)/flat_slice
FLAT_PARASITICS = $(PHYS_SLICE_SPEF)
FLAT_ENV = FLAT_DESIGN=srs_slice FLAT_NETLISTS="$(PHYS_SLICE_NETLIST)" FLAT_SPEF=$(FLAT_PARASITICS) \
  FLAT_SDC=$(FLAT_SLICE_SDC)
else
FLAT_DIR = $(PHYS_WORK)/flat
FLAT_PARASITICS = $(FLAT_DIR)/srs_chest.spef
FLAT_ENV = FLAT_DESIGN=srs_chest FLAT_NETLISTS="$(PHYS_CHEST_NETLIST) $(PHYS_SLICE_NETLIST)" \
  FLAT_SPEF=$(FLAT_PARASITICS) FLAT_BLOCK=srs_slice FLAT_SDC=$(FLAT_CHEST_SDC)
endif

# A net that crosses a slice port is split between the two levels' SPEF files and the tool does not
# join the halves, so the sessions read one SPEF stitched from both. Each level has one extraction
# for all corners, so one stitched file serves every session.
$(PHYS_WORK)/flat/srs_chest.spef: $(PHYS_CHEST_SPEF) $(PHYS_SLICE_SPEF) checks/spef_stitch.py
	@mkdir -p $(@D)
	@status=0; \
	$(PYTHON) checks/spef_stitch.py --top $(PHYS_CHEST_SPEF) --block $(PHYS_SLICE_SPEF) --block-cell srs_slice \
	  --output $@ > $(@D)/stitch.log 2>&1 || status=1; \
	cat $(@D)/stitch.log; \
	exit $$status

define flat_session
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/$(1)_$(2).log
	@$(FLAT_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call FLAT_LIBS,$(3))" \
	  /usr/bin/time -f "flat session: %e s, %M kB" \
	  sta -no_splash -exit checks/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1
endef

.PHONY: $(FLAT_SESSIONS)
$(filter %-slow,$(FLAT_SESSIONS)): flat-%-slow: $(FLAT_PARASITICS)
	$(call flat_session,$*,slow,SLOW)

$(filter %-fast,$(FLAT_SESSIONS)): flat-%-fast: $(FLAT_PARASITICS)
	$(call flat_session,$*,fast,FAST)

check-flat-timing:
	@$(MAKE) -s --no-print-directory $(FLAT_PARASITICS) || { echo "FAIL setup: no SPEF for the flat sessions"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(FLAT_SESSIONS) || status=1; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	    grep -E '^(pass|FAIL|flat |  no parasitics)' $$log || { echo "FAIL $$mode $$corner: no report"; status=1; }; \
	    grep -q "^flat_timing $$mode $$corner: all passed" $$log || status=1; \
	  done; \
	done; \
	exit $$status
