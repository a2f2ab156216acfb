# Thionvel-SCE build: RTL checks, bench, flow for both levels, sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4

.PHONY: all help
all: help

help:
	@echo "targets: cases sim slice-place chest-place ci signoff signoff-resume handoff"
	@echo "signoff: clears both levels' flow results, rebuilds them to GDS with the slice ECO, runs signoff and the own checks"
	@echo "signoff-resume: takes a stopped signoff run up again on the same commit, from the build step that did not end"
	@echo "handoff: copies GDS, slice LEF and Liberty, netlists, SPEF, SDC and power reports into build/handoff"

include model/model.mk
include tb/bench.mk
include flow/srs_slice.mk
include flow/srs_chest.mk
include $(sort $(wildcard checks/*.mk))
include flow/release.mk

# PLACED-DATABASE GATE
.PHONY: slice-gate slice-place-ci early-srs_slice early-srs_chest ci

slice-gate:
	GATE_DB=$(SLICE_RESULTS)/3_place.odb openroad -exit -no_init -threads $(THREADS) flow/scripts/place_gate.tcl

slice-place-ci: slice-place
	$(MAKE) slice-check slice-gate

# EARLY SIGN-OFF
early-srs_slice:
	signoff run signoff/srs_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/signoff_early/srs_slice

early-srs_chest:
	signoff run signoff/srs_chest.toml -D slice_views=rtl --early $(CHEST_RESULTS)/1_2_yosys.v --out build/signoff_early/srs_chest

# LANDING CHECKS
ci:
	THREADS=$(THREADS) bash scripts/ci.sh
