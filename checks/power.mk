# POWER CHECKS
POWER_DIR     := build/power
POWER_THREADS ?= 2
POWER_PLATFORM := $(FLOW_HOME)/platforms/asap7
POWER_LIB_DIR := $(POWER_PLATFORM)/lib/NLDM

# Typical corner, as sign-off's power check uses when [power] names none
POWER_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz,$(POWER_LIB_DIR)/asap7sc7p5t_$(group))) \
  $(POWER_LIB_DIR)/fakeram_256x128.lib $(POWER_LIB_DIR)/fakeram_256x64.lib $(POWER_LIB_DIR)/fakeram7_256x256.lib

# NETLISTS
# The slice's ECO variant replaces its base run once it exists.
POWER_SLICE_RESULTS := build/flow_slice/results/asap7/srs_slice
POWER_SLICE_STAGE   := $(if $(wildcard $(POWER_SLICE_RESULTS)/eco/6_final.odb),eco,base)
POWER_SLICE_FINAL   := $(POWER_SLICE_RESULTS)/$(POWER_SLICE_STAGE)

# Until the top is routed, its latest placed database stands in, with wires estimated from placement.
POWER_TOP_RESULTS := build/flow_top/results/asap7/srs_chest/base
POWER_TOP_SOURCE  := $(firstword $(wildcard $(addprefix $(POWER_TOP_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb \
  3_place.odb 3_5_place_dp.odb 3_4_place_resized.odb)))
POWER_TOP_SPEF    := $(if $(filter %6_final.odb,$(POWER_TOP_SOURCE)),$(POWER_TOP_RESULTS)/6_final.spef,)
POWER_TOP_DB      := $(POWER_DIR)/top/srs_chest.odb

POWER_WORKLOADS := full_load partial idle
POWER_SLICES    := 0 1 2 3 4 5 6 7
POWER_SLICE_REPORTS := slice0,slice1,slice2,slice3,slice4,slice5,slice6,slice7

.PHONY: power-activity power-reports check-power-ratios check-sram-idle check-ir-125

# The routed top's netlist is the final report's, which leaves out the fill and decap cells: they have
# no simulation model, and the bench build stopped on the first 50 of them.
$(POWER_TOP_DB): $(POWER_TOP_SOURCE)
	@test -n "$(POWER_TOP_SOURCE)" || { echo "power: no placed or routed database of the top"; exit 1; }
	@mkdir -p $(POWER_DIR)/top
	cp $(POWER_TOP_SOURCE) $@
	cp $(POWER_TOP_RESULTS)/$(if $(POWER_TOP_SPEF),6_final.sdc,3_place.sdc) $(POWER_DIR)/top/srs_chest.sdc \
	  || cp $(POWER_TOP_RESULTS)/2_floorplan.sdc $(POWER_DIR)/top/srs_chest.sdc
	echo "$(notdir $(POWER_TOP_SOURCE))" > $(POWER_DIR)/top/stage.txt
	$(if $(POWER_TOP_SPEF),cp $(POWER_TOP_RESULTS)/6_final.v $(POWER_DIR)/top/srs_chest.v, \
	  echo 'read_db $@; write_verilog $(POWER_DIR)/top/srs_chest.v' | openroad -exit -no_init -threads 1 \
	  > $(POWER_DIR)/top/write_verilog.log 2>&1)

# BENCH BUILDS
# RTL for the windows, then each level's netlist in place of its RTL.
$(POWER_DIR)/rtl/obj/power_bench: checks/power_window.sv checks/power_cells.sv tb/srs_chest_tb.sv $(wildcard rtl/*/*.v)
	THREADS=$(POWER_THREADS) bash checks/power_sim.sh build $(POWER_DIR)/rtl rtl rtl

$(POWER_DIR)/slice/obj/power_bench: checks/power_window.sv checks/power_cells.sv tb/srs_chest_tb.sv $(POWER_SLICE_FINAL)/6_final.v \
  $(wildcard rtl/top/*.v) $(wildcard rtl/lib/*.v)
	THREADS=$(POWER_THREADS) bash checks/power_sim.sh build $(POWER_DIR)/slice $(POWER_SLICE_FINAL)/6_final.v rtl

$(POWER_DIR)/top/obj/power_bench: checks/power_window.sv checks/power_cells.sv tb/srs_chest_tb.sv $(POWER_TOP_DB) \
  $(wildcard rtl/slice/*.v) $(wildcard rtl/lib/*.v)
	THREADS=$(POWER_THREADS) bash checks/power_sim.sh build $(POWER_DIR)/top rtl $(POWER_DIR)/top/srs_chest.v

# WINDOWS
# One engine period a workload, placed by the RTL runs of the same bench.
$(POWER_DIR)/rtl/windows.txt: $(POWER_DIR)/rtl/obj/power_bench checks/power_windows.py
	@mkdir -p $(POWER_DIR)/rtl/logs
	for test in $(POWER_WORKLOADS); do \
	  $< +test=$$test +period_ns=1.0172 > $(POWER_DIR)/rtl/logs/$$test.log 2>&1 || exit 1; \
	done
	python3 checks/power_windows.py $(POWER_DIR)/rtl/logs $@

# ACTIVITY
$(POWER_DIR)/slice/activity.done: $(POWER_DIR)/slice/obj/power_bench $(POWER_DIR)/rtl/windows.txt checks/power_saif.py \
  checks/power_activity.py
	bash checks/power_sim.sh activity $(POWER_DIR)/slice $< $(POWER_DIR)/rtl/windows.txt $(POWER_SLICE_FINAL)/6_final.v \
	  $(foreach slice,$(POWER_SLICES),'slice$(slice)=srs_chest_tb/dut/g_slice[$(slice)]/u_slice')
	touch $@

$(POWER_DIR)/top/activity.done: $(POWER_DIR)/top/obj/power_bench $(POWER_DIR)/rtl/windows.txt checks/power_saif.py \
  checks/power_activity.py
	bash checks/power_sim.sh activity $(POWER_DIR)/top $< $(POWER_DIR)/rtl/windows.txt $(POWER_DIR)/top/srs_chest.v \
	  top=srs_chest_tb/dut
	touch $@

power-activity: $(POWER_DIR)/slice/activity.done $(POWER_DIR)/top/activity.done

# POWER REPORTS
# Each level alone: the slice from its final netlist and SPEF, the top with the slices as black boxes.
$(POWER_DIR)/reports/slice.done: $(POWER_DIR)/slice/activity.done checks/power_report.tcl
	@mkdir -p $(POWER_DIR)/reports
	rm -f $(POWER_DIR)/reports/slice*.power
	for workload in $(POWER_WORKLOADS); do for slice in $(POWER_SLICES); do \
	  echo "slice$${slice}_$$workload $(POWER_DIR)/slice/$${workload}_slice$$slice.tcl"; \
	done; done > $(POWER_DIR)/reports/slice_jobs.txt
	POWER_LIBS="$(POWER_LIBS)" POWER_DB=$(POWER_SLICE_FINAL)/6_final.odb \
	  POWER_SPEF=$(POWER_SLICE_FINAL)/6_final.spef \
	  POWER_JOBS=$(POWER_DIR)/reports/slice_jobs.txt POWER_OUT=$(POWER_DIR)/reports PLATFORM_DIR=$(POWER_PLATFORM) \
	  openroad -exit -no_init -threads $(POWER_THREADS) checks/power_report.tcl > $(POWER_DIR)/reports/slice.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/reports/slice.log; exit 1; }
	touch $@

$(POWER_DIR)/reports/top.done: $(POWER_DIR)/top/activity.done checks/power_report.tcl
	@mkdir -p $(POWER_DIR)/reports
	rm -f $(POWER_DIR)/reports/top_*.power
	for workload in $(POWER_WORKLOADS); do \
	  echo "top_$$workload $(POWER_DIR)/top/$${workload}_top.tcl"; \
	done > $(POWER_DIR)/reports/top_jobs.txt
	POWER_LIBS="$(POWER_LIBS)" POWER_DB=$(POWER_TOP_DB) \
	  POWER_SPEF=$(POWER_TOP_SPEF) \
	  POWER_JOBS=$(POWER_DIR)/reports/top_jobs.txt POWER_OUT=$(POWER_DIR)/reports PLATFORM_DIR=$(POWER_PLATFORM) \
	  openroad -exit -no_init -threads $(POWER_THREADS) checks/power_report.tcl > $(POWER_DIR)/reports/top.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/reports/top.log; exit 1; }
	touch $@

power-reports: $(POWER_DIR)/reports/slice.done $(POWER_DIR)/reports/top.done

# RATIOS AND SRAM ENABLES
check-power-ratios: power-reports
	python3 checks/power_ratios.py $(POWER_DIR)/reports --table $(POWER_DIR)/ratios.txt \
	  --level top top --level slices $(POWER_SLICE_REPORTS)

check-sram-idle: power-activity
	python3 checks/power_sram_idle.py $(POWER_DIR)/slice/idle.raw.saif 50
	python3 checks/power_sram_idle.py $(POWER_DIR)/top/idle.raw.saif 50

# IR DROP AT 1.25 TIMES FULL LOAD
# The top runs first, since it writes where its M7 straps land on a slice.
$(POWER_DIR)/ir/top.log: power-reports checks/power_ir.tcl checks/power_loads.py
	@mkdir -p $(POWER_DIR)/ir/top $(POWER_DIR)/ir/slice
	python3 checks/power_loads.py --saif $(POWER_DIR)/slice/full_load_slice0.saif --netlist $(POWER_SLICE_FINAL)/6_final.v \
	  --out $(POWER_DIR)/ir/slice/loads.txt > $(POWER_DIR)/ir/slice_loads.log
	python3 checks/power_loads.py --saif $(POWER_DIR)/top/full_load_top.saif --netlist $(POWER_DIR)/top/srs_chest.v \
	  $(foreach slice,$(POWER_SLICES),--block 'g_slice[$(slice)].u_slice' $(POWER_DIR)/reports/slice$(slice)_full_load.power \
	  $(POWER_DIR)/ir/slice/loads.txt) --out $(POWER_DIR)/ir/top/loads.txt > $(POWER_DIR)/ir/top_loads.log
	POWER_LIBS="$(POWER_LIBS)" IR_LEVEL=top IR_DB=$(POWER_TOP_DB) \
	  IR_SPEF=$(POWER_TOP_SPEF) IR_ACTIVITY=$(POWER_DIR)/top/full_load_125_top.tcl \
	  IR_LOADS=$(POWER_DIR)/ir/top/loads.txt IR_GEOMETRY=flow/scripts/top_geometry.tcl \
	  IR_LANDING_SLICE='g_slice[0].u_slice' IR_OUT=$(POWER_DIR)/ir/top PLATFORM_DIR=$(POWER_PLATFORM) \
	  openroad -exit -no_init -threads $(POWER_THREADS) checks/power_ir.tcl > $@.tmp 2>&1 \
	  || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

$(POWER_DIR)/ir/slice.log: $(POWER_DIR)/ir/top.log
	POWER_LIBS="$(POWER_LIBS)" IR_LEVEL=slice IR_DB=$(POWER_SLICE_FINAL)/6_final.odb \
	  IR_SPEF=$(POWER_SLICE_FINAL)/6_final.spef IR_ACTIVITY=$(POWER_DIR)/slice/full_load_125_slice0.tcl \
	  IR_LOADS=$(POWER_DIR)/ir/slice/loads.txt IR_LANDING=$(POWER_DIR)/ir/top/slice_landing.txt \
	  IR_OUT=$(POWER_DIR)/ir/slice PLATFORM_DIR=$(POWER_PLATFORM) \
	  openroad -exit -no_init -threads $(POWER_THREADS) checks/power_ir.tcl > $@.tmp 2>&1 \
	  || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

check-ir-125: $(POWER_DIR)/ir/slice.log
	python3 checks/power_ir.py --limit-pct 3.0 --supply 0.7 --level top $(POWER_DIR)/ir/top.log \
	  --level slice $(POWER_DIR)/ir/slice.log --top-stage $(POWER_DIR)/top/stage.txt
