# RELEASE
RELEASE_DIR          := build/release
RELEASE_STATUS       := $(RELEASE_DIR)/status
RELEASE_SIGNOFF      := build/signoff_release
RELEASE_SLICE_LAYOUT := eco
RELEASE_SLICE_RESULTS = $(SLICE_WORK)/results/asap7/srs_slice/$(RELEASE_SLICE_LAYOUT)

# --record writes the figures to runs/signoff.csv. Without it the record check holds the rebuilt
# design to the committed figures.
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-resume release-clean release-build release-restamp release-checks release-summary handoff

# Checks run with -k, and their failures are ignored here so that every check runs. The summary then
# fails unless every level has SIGNOFF PASS and every own check passed.
#
# The whole run takes longer than one working session on this machine (its stages' times in the
# records: about 2.4 h for the slice to its views, 3.8 h for the top through both ECO rounds, 1.5 h
# for the top's sign-off). signoff-resume takes a stopped run up again: each build step that ended
# leaves a stamp with the key of its inputs (BUILD below), and a step whose stamp matches the
# checkout is not run again, so the run goes on from the step that was stopped, in the same build
# folder. The sign-off runs and own checks all run again.
signoff:
	rm -rf $(RELEASE_DIR)
	$(MAKE) --no-print-directory release-clean
	$(MAKE) --no-print-directory release-build
	-$(MAKE) --no-print-directory -j1 -k release-checks
	$(MAKE) --no-print-directory release-summary

signoff-resume:
	@test -d $(RELEASE_STAMPS) || { echo "signoff-resume: no release run to take up ($(RELEASE_STAMPS) missing); run make signoff"; exit 1; }
	$(MAKE) --no-print-directory release-build
	-$(MAKE) --no-print-directory -j1 -k release-checks
	$(MAKE) --no-print-directory release-summary

release-clean:
	$(MAKE) --no-print-directory slice-clean chest-clean
	rm -rf $(SLICE_VIEW_DIR) $(dir $(CHEST_OUTLINE))

# BUILD
# Each step after a level's first runs on the saved database of the step before (SLICE_STAGE and
# CHEST_STAGE do-), and leaves a stamp with the key of its inputs on the commit that it ran on
# (flow/release_key.sh: the content of the files that the build reads and the targets of the steps up
# to it); a checkout with changes to tracked files stamps nothing. A step whose stamp matches is
# passed over, so a commit that changes only a later step's inputs, or only text and records, keeps
# the earlier steps' results.
RELEASE_STAMPS := $(RELEASE_DIR)/stamps
RELEASE_STEP_LINES = printf '%s\t%s\n' $(foreach step,$(RELEASE_STEPS),'$(step)' '$(RELEASE_STEP_$(step))')
RELEASE_KEY = $$($(RELEASE_STEP_LINES) | bash flow/release_key.sh $(1) $(2))
RELEASE_CLEAN = $(if $(shell git status --porcelain --untracked-files=no),,1)
RELEASE_STEPS := slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final \
  slice-eco slice-views chest-place chest-cts chest-grt chest-route chest-eco chest-bumps
RELEASE_STEP_slice-synth     = slice-synth
RELEASE_STEP_slice-floorplan = slice-floorplan SLICE_STAGE=do-
RELEASE_STEP_slice-place     = slice-place SLICE_STAGE=do-
RELEASE_STEP_slice-cts       = slice-cts SLICE_STAGE=do-
RELEASE_STEP_slice-grt       = slice-grt SLICE_STAGE=do-
RELEASE_STEP_slice-route     = slice-route SLICE_STAGE=do-
RELEASE_STEP_slice-final     = slice-final SLICE_STAGE=do-
RELEASE_STEP_slice-eco       = slice-eco
RELEASE_STEP_slice-views     = slice-views SLICE_VIEW_VARIANT=$(RELEASE_SLICE_LAYOUT) SLICE_VIEW_STAGE=6_final
RELEASE_STEP_chest-place     = chest-place
RELEASE_STEP_chest-cts       = chest-cts CHEST_STAGE=do-
RELEASE_STEP_chest-grt       = chest-grt
RELEASE_STEP_chest-route     = chest-route
RELEASE_STEP_chest-eco       = chest-eco
RELEASE_STEP_chest-bumps     = chest-bumps

release-build:
	for step in $(RELEASE_STEPS); do \
	  $(MAKE) --no-print-directory release-step-$$step || exit 1; \
	done

release-step-%:
	$(if $(RELEASE_STEP_$*),,$(error no release step named $*))
	@key=$(call RELEASE_KEY,HEAD,$*) || exit 1; \
	if [ -n "$(RELEASE_CLEAN)" ] && [ "$$(cat $(RELEASE_STAMPS)/$* 2>/dev/null)" = "$$key" ]; then \
	  echo "release: $* already built on these inputs, passed over"; \
	else \
	  rm -f $(RELEASE_STAMPS)/$* && \
	  $(MAKE) --no-print-directory $(RELEASE_STEP_$*) && \
	  mkdir -p $(RELEASE_STAMPS) && \
	  if [ -n "$(RELEASE_CLEAN)" ]; then echo "$$key" > $(RELEASE_STAMPS)/$*; fi; \
	fi

# Stamps written before the keys held the tree of their commit, and stamps written under an earlier
# flow/release_key.sh hold the key that that script gave. make release-restamp RESTAMP_FROM=commit gives
# each stamp that holds that commit's tree, or the step's key on that commit by that commit's own key
# script, the step's key on that commit by this checkout's script, so that a step whose inputs are the
# same on HEAD is passed over; the others keep a stamp that matches no key.
release-restamp:
	@test -n "$(RESTAMP_FROM)" || { echo "release-restamp: give RESTAMP_FROM=commit"; exit 1; }
	@tree=$$(git rev-parse $(RESTAMP_FROM)^{tree}) || exit 1; \
	script=$$(mktemp) || exit 1; \
	git show $(RESTAMP_FROM):flow/release_key.sh > $$script 2>/dev/null || : > $$script; \
	for step in $(RELEASE_STEPS); do \
	  stamp=$$(cat $(RELEASE_STAMPS)/$$step 2>/dev/null); \
	  old=; \
	  if [ -s $$script ]; then old=$$($(RELEASE_STEP_LINES) | bash $$script $(RESTAMP_FROM) $$step) || exit 1; fi; \
	  if [ -n "$$stamp" ] && { [ "$$stamp" = "$$tree" ] || [ "$$stamp" = "$$old" ]; }; then \
	    key=$(call RELEASE_KEY,$(RESTAMP_FROM),$$step) || exit 1; \
	    echo "$$key" > $(RELEASE_STAMPS)/$$step; \
	    if [ "$$key" = "$(call RELEASE_KEY,HEAD,$$step)" ]; then same="the same on HEAD"; else same="changed on HEAD"; fi; \
	    echo "release-restamp: $$step from $(RESTAMP_FROM), inputs $$same"; \
	  fi; \
	done; \
	rm -f $$script

# SIGN-OFF AND OWN CHECKS
RELEASE_SLICE_CHECKS := phys-slice scan-flush-slice flat-timing-slice reset-x-slice reset-x-slice-netlist
RELEASE_CHEST_CHECKS := phys-chest scan-flush-chest flat-timing reset-x-chest reset-x-chest-netlist loop \
  loop-corner power-ratios sram-idle ir-125

RELEASE_RUN_phys-slice            = check-phys-slice
RELEASE_RUN_scan-flush-slice      = check-scan-flush LEVEL=slice
RELEASE_RUN_flat-timing-slice     = check-flat-timing FLAT_SLICE_ONLY=1
RELEASE_RUN_reset-x-slice         = check-reset-x RESET_X_LEVEL=slice
RELEASE_RUN_reset-x-slice-netlist = check-reset-x RESET_X_LEVEL=slice RESET_X_NETLIST=$(RELEASE_SLICE_RESULTS)/6_final.v
RELEASE_RUN_phys-chest            = check-phys-chest
RELEASE_RUN_scan-flush-chest      = check-scan-flush LEVEL=chest
RELEASE_RUN_flat-timing           = check-flat-timing
RELEASE_RUN_reset-x-chest         = check-reset-x RESET_X_LEVEL=chest
RELEASE_RUN_reset-x-chest-netlist = check-reset-x RESET_X_LEVEL=chest \
  RESET_X_NETLIST="$(CHEST_RESULTS)/6_final.v $(RELEASE_SLICE_RESULTS)/6_final.v"
RELEASE_RUN_loop                  = check-loop BENCH_CHECK_THREADS=$(THREADS)
RELEASE_RUN_loop-corner           = check-loop-corner BENCH_CHECK_THREADS=$(THREADS)
RELEASE_RUN_power-ratios          = check-power-ratios POWER_THREADS=$(THREADS)
RELEASE_RUN_sram-idle             = check-sram-idle POWER_THREADS=$(THREADS)
RELEASE_RUN_ir-125                = check-ir-125 POWER_THREADS=$(THREADS)

# The top's levels check reads the slice's run, so the slice is signed off first.
release-checks: release-signoff-srs_slice $(addprefix release-check-,$(RELEASE_SLICE_CHECKS)) \
  release-signoff-srs_chest $(addprefix release-check-,$(RELEASE_CHEST_CHECKS))

$(RELEASE_STATUS):
	mkdir -p $@

release-signoff-srs_slice: | $(RELEASE_STATUS)
	set -o pipefail; signoff run signoff/srs_slice.toml -D layout=$(RELEASE_SLICE_LAYOUT) \
	  --out $(RELEASE_SIGNOFF)/srs_slice -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(RELEASE_DIR)/srs_slice.signoff.log

release-signoff-srs_chest: | $(RELEASE_STATUS)
	set -o pipefail; signoff run signoff/srs_chest.toml -D slice_variant=$(RELEASE_SLICE_LAYOUT) \
	  -D slice_run=$(RELEASE_SIGNOFF)/srs_slice --out $(RELEASE_SIGNOFF)/srs_chest -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(RELEASE_DIR)/srs_chest.signoff.log

release-check-%: | $(RELEASE_STATUS)
	$(if $(RELEASE_RUN_$*),,$(error no own check named $*))
	$(MAKE) --no-print-directory $(RELEASE_RUN_$*)
	touch $(RELEASE_STATUS)/$*.pass

# A level passes only on a verdict of SIGNOFF PASS. OPEN exits 0 but is not a sign-off, and a level
# without a verdict line fails.
release-summary: | $(RELEASE_STATUS)
	@failed=0; \
	: > $(RELEASE_DIR)/summary.txt; \
	for level in srs_slice srs_chest; do \
	  if [ $$level = srs_slice ]; then checks="$(RELEASE_SLICE_CHECKS)"; else checks="$(RELEASE_CHEST_CHECKS)"; fi; \
	  verdict=$$(grep '^SIGNOFF ' $(RELEASE_DIR)/$$level.signoff.log 2>/dev/null | tail -n 1); \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	  own=""; \
	  for check in $$checks; do \
	    if [ -e $(RELEASE_STATUS)/$$check.pass ]; then own="$$own $$check pass,"; else own="$$own $$check FAIL,"; failed=1; fi; \
	  done; \
	  echo "$$level: $${verdict:-no sign-off verdict}; own checks:$${own%,}" | tee -a $(RELEASE_DIR)/summary.txt; \
	done; \
	exit $$failed

# HAND-OFF
HANDOFF_DIR     := build/handoff
HANDOFF_LOG_DIR := build/handoff_logs
HANDOFF_MODES   := func scan_shift scan_capture

HANDOFF_POWER = $(POWER_DIR)/ratios.txt \
  $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/reports/top_$(workload).power \
    $(foreach slice,$(POWER_SLICES),$(POWER_DIR)/reports/slice$(slice)_$(workload).power))
HANDOFF_IR = $(POWER_DIR)/ir/top.log $(POWER_DIR)/ir/slice.log

# Slow-corner Liberty of a level's flow configuration, the slice's view included at the top
HANDOFF_LIBS = $(shell $(MAKE) -s -C $(FLOW_HOME) DESIGN_CONFIG=$(1) WORK_HOME=$(CURDIR)/$(HANDOFF_LOG_DIR) \
  print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

# The committed SDC needs the sign-off's helper script and a timing session. This writes each mode
# as plain SDC from the final database at SS, with the port delays against the register that the
# constraints pick as the mean arrival.
define handoff_sdc
	for mode in $(HANDOFF_MODES); do \
	  rm -f $(HANDOFF_DIR)/sdc/$(1)_$$mode.sdc; \
	  echo 'foreach library {$(call HANDOFF_LIBS,$(4))} { read_liberty $$library }; read_db $(2); read_spef $(3); set ::clock_tree_built 1; read_sdc constraints/$(1).sdc; write_sdc -no_timestamp $(HANDOFF_DIR)/sdc/$(1)_'$$mode'.sdc' \
	    | SIGNOFF_MODE=$$mode openroad -exit -no_init -threads $(THREADS) > $(HANDOFF_LOG_DIR)/sdc_$(1)_$$mode.log 2>&1; \
	  test -s $(HANDOFF_DIR)/sdc/$(1)_$$mode.sdc || { tail -20 $(HANDOFF_LOG_DIR)/sdc_$(1)_$$mode.log; \
	    echo "handoff: no SDC written for $(1) in $$mode"; exit 1; }; \
	done
endef

# Every input is checked before anything is copied, and each missing one is named with the target
# that writes it. The SPEF comes from sign-off's own extraction, one file a corner, since the
# flow writes a single one.
# HANDOFF_SIGNOFF names the folder of the sign-off runs (one subfolder a level): the release run's by
# default, whose summary goes with the views. Another folder (the runs of signoff run --out) gives
# views of the same databases without a release summary; signoff/source.txt then says so.
HANDOFF_SIGNOFF ?= $(RELEASE_SIGNOFF)
HANDOFF_RELEASE = $(filter $(RELEASE_SIGNOFF),$(HANDOFF_SIGNOFF))
handoff:
	@missing=0; \
	need() { test -s "$$1" || { echo "handoff: missing $$1 (written by $$2)"; missing=1; }; }; \
	need $(CHEST_RESULTS)/6_final.gds "make chest-final"; \
	need $(CHEST_RESULTS)/6_final.odb "make chest-final"; \
	need $(CHEST_RESULTS)/6_final.v "make chest-final"; \
	need $(CHEST_RESULTS)/6_final.spef "make chest-final"; \
	need $(RELEASE_SLICE_RESULTS)/6_final.odb "make slice-eco"; \
	need $(RELEASE_SLICE_RESULTS)/6_final.v "make slice-eco"; \
	need $(RELEASE_SLICE_RESULTS)/6_final.spef "make slice-eco"; \
	for view in srs_slice.lef srs_slice_slow.lib srs_slice_typical.lib srs_slice_fast.lib; do \
	  need $(SLICE_VIEW_DIR)/$$view "make slice-views SLICE_VIEW_VARIANT=$(RELEASE_SLICE_LAYOUT)"; \
	done; \
	grep -qx "$(RELEASE_SLICE_LAYOUT) 6_final" $(SLICE_VIEW_DIR)/source.txt 2>/dev/null \
	  || { echo "handoff: the slice views in $(SLICE_VIEW_DIR) are not from the $(RELEASE_SLICE_LAYOUT) layout's 6_final"; missing=1; }; \
	for level in srs_slice srs_chest; do \
	  need $(HANDOFF_SIGNOFF)/$$level/report.json "make signoff"; \
	  count=$$(ls $(HANDOFF_SIGNOFF)/$$level/parasitics/*.spef 2>/dev/null | wc -l); \
	  [ $$count -ge 3 ] || { echo "handoff: $(HANDOFF_SIGNOFF)/$$level/parasitics holds $$count SPEF files, not one for each of SS, TT and FF (written by make signoff)"; missing=1; }; \
	done; \
	$(if $(HANDOFF_RELEASE),need $(RELEASE_DIR)/summary.txt "make signoff";) \
	for file in $(HANDOFF_POWER); do \
	  need $$file "make check-power-ratios"; \
	done; \
	for file in $(HANDOFF_IR); do \
	  need $$file "make check-ir-125"; \
	done; \
	exit $$missing
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOG_DIR)
	mkdir -p $(HANDOFF_LOG_DIR) $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc power signoff)

	cp $(CHEST_RESULTS)/6_final.gds $(HANDOFF_DIR)/gds/srs_chest.gds
	cp $(SLICE_VIEW_DIR)/srs_slice.lef $(HANDOFF_DIR)/lef/
	cp $(addprefix $(SLICE_VIEW_DIR)/srs_slice_,slow.lib typical.lib fast.lib) $(HANDOFF_DIR)/lib/
	cp $(CHEST_RESULTS)/6_final.v $(HANDOFF_DIR)/netlist/srs_chest.v
	cp $(RELEASE_SLICE_RESULTS)/6_final.v $(HANDOFF_DIR)/netlist/srs_slice.v

	for level in srs_slice srs_chest; do \
	  for spef in $(HANDOFF_SIGNOFF)/$$level/parasitics/*.spef; do \
	    cp $$spef $(HANDOFF_DIR)/spef/$${level}_$$(basename $$spef); \
	  done; \
	done

	$(call handoff_sdc,srs_slice,$(RELEASE_SLICE_RESULTS)/6_final.odb,$(RELEASE_SLICE_RESULTS)/6_final.spef,$(SLICE_CONFIG))
	$(call handoff_sdc,srs_chest,$(CHEST_RESULTS)/6_final.odb,$(CHEST_RESULTS)/6_final.spef,$(CHEST_CONFIG))

	cp $(HANDOFF_POWER) $(HANDOFF_DIR)/power/
	cp $(POWER_DIR)/ir/top.log $(HANDOFF_DIR)/power/ir_125_top.log
	cp $(POWER_DIR)/ir/slice.log $(HANDOFF_DIR)/power/ir_125_slice.log
	cp $(HANDOFF_SIGNOFF)/srs_slice/report.json $(HANDOFF_DIR)/signoff/srs_slice.json
	cp $(HANDOFF_SIGNOFF)/srs_chest/report.json $(HANDOFF_DIR)/signoff/srs_chest.json
	$(if $(HANDOFF_RELEASE),cp $(RELEASE_DIR)/summary.txt $(HANDOFF_DIR)/signoff/,\
	  echo "sign-off runs of $(HANDOFF_SIGNOFF), not the release run: no release summary" \
	    > $(HANDOFF_DIR)/signoff/source.txt)
