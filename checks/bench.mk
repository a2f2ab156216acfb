# BENCH CHECKS
BENCH_CHECK_DIR := build/bench_checks
BENCH_CHECK_THREADS ?= 1

.PHONY: check-reset-x check-loop

# Four-state reset check from RTL. For one level from netlists, give RESET_X_LEVEL and
# RESET_X_NETLIST (the top's netlist and the slice's), or RESET_X_FILES for a whole file list.
RESET_X_LEVEL ?=
RESET_X_NETLIST ?=
RESET_X_FILES ?=

check-reset-x:
	$(PYTHON) checks/bench_reset_x.py --build $(BENCH_CHECK_DIR)/reset_x \
	  $(if $(RESET_X_LEVEL),--level $(RESET_X_LEVEL)) $(addprefix --netlist ,$(RESET_X_NETLIST)) \
	  $(if $(RESET_X_FILES),--files $(RESET_X_FILES))

# Alignment loop, measured at the slice ports by a probe around the bench
LOOP_DIR := $(BENCH_CHECK_DIR)/loop
LOOP_BINARY := $(LOOP_DIR)/obj/srs_loop_probe
LOOP_SOURCES := tb/loop_probe/srs_loop_probe.sv tb/loop_probe/srs_loop_watch.sv $(BENCH_SOURCES)
LOOP_RUNS := hop_offsets bad_tag

$(LOOP_BINARY): $(LOOP_SOURCES) checks/bench.mk
	@mkdir -p $(LOOP_DIR)
	verilator --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module srs_loop_probe --Mdir $(LOOP_DIR)/obj -o srs_loop_probe \
	  --build-jobs $(BENCH_CHECK_THREADS) $(LOOP_SOURCES) > $(LOOP_DIR)/build.log 2>&1 \
	  || { tail -40 $(LOOP_DIR)/build.log; exit 1; }

check-loop: $(LOOP_BINARY)
	@mkdir -p $(LOOP_DIR)/logs
	@for run in $(LOOP_RUNS); do \
	  timeout 300 $(LOOP_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(LOOP_DIR)/logs/$$run.log 2>&1; \
	  echo "$$run: $$(grep -c '^LOOP' $(LOOP_DIR)/logs/$$run.log) loop lines, $$(grep '^BENCH' $(LOOP_DIR)/logs/$$run.log | tail -1)"; \
	done
	$(PYTHON) checks/bench_loop.py $(addprefix $(LOOP_DIR)/logs/,$(addsuffix .log,$(LOOP_RUNS)))

# Alignment control corners, on the loop probe's bench. A run passes only with its own CORNER verdict and
# a BENCH PASS line, and the loop runs are also held to the loop bound. check-loop-corner-logs judges
# logs that are already there, from LOOP_CORNER_LOGS.
LOOP_CORNER_DIR := $(BENCH_CHECK_DIR)/loop_corner
LOOP_CORNER_LOGS ?= $(LOOP_CORNER_DIR)/logs
LOOP_CORNER_LOOP_RUNS := loop_gram_miss
LOOP_CORNER_RUNS := $(LOOP_CORNER_LOOP_RUNS) start_ready_wait

.PHONY: check-loop-corner check-loop-corner-logs

check-loop-corner: $(LOOP_BINARY)
	@mkdir -p $(LOOP_CORNER_LOGS)
	@failed=0; \
	for run in $(LOOP_CORNER_RUNS); do \
	  rm -f $(LOOP_CORNER_LOGS)/$$run.log; \
	  timeout 600 $(LOOP_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(LOOP_CORNER_LOGS)/$$run.log 2>&1; \
	  status=$$?; \
	  echo "$$run: exit $$status, $$(grep -c '^LOOP' $(LOOP_CORNER_LOGS)/$$run.log) loop lines, $$(grep '^BENCH' $(LOOP_CORNER_LOGS)/$$run.log | tail -1)"; \
	  if [ $$status -ne 0 ]; then echo "check-loop-corner: FAIL $$run did not run to its end (exit $$status)"; failed=1; fi; \
	done; \
	$(MAKE) --no-print-directory check-loop-corner-logs || failed=1; \
	[ $$failed -eq 0 ]

check-loop-corner-logs:
	@failed=0; \
	$(PYTHON) checks/bench_corner.py $(addprefix --loop $(LOOP_CORNER_LOGS)/,$(addsuffix .log,$(LOOP_CORNER_LOOP_RUNS))) \
	  $(addprefix $(LOOP_CORNER_LOGS)/,$(addsuffix .log,$(LOOP_CORNER_RUNS))) || failed=1; \
	$(PYTHON) checks/bench_loop.py $(addprefix $(LOOP_CORNER_LOGS)/,$(addsuffix .log,$(LOOP_CORNER_LOOP_RUNS))) || failed=1; \
	[ $$failed -eq 0 ]
