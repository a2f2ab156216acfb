# BENCH
BENCH_DIR := build/bench
BENCH_RTL ?= $(sort $(wildcard rtl/lib/*.v rtl/lib/*.sv rtl/slice/*.v rtl/slice/*.sv rtl/top/*.v rtl/top/*.sv))
BENCH_MODELS := $(sort $(wildcard tb/models/*.v))
BENCH_SOURCES := tb/srs_chest_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
BENCH_BINARY := $(BENCH_DIR)/obj/srs_chest_tb
BENCH_THREADS ?= 2
BENCH_PERIOD_NS ?= 1.0172
BENCH_ARGS ?=

.PHONY: sim sim-one sim-build sim-clock

sim-build: $(BENCH_BINARY)

# The binary takes the time its build began, so that sources edited during the build rebuild it
$(BENCH_BINARY): $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@touch $(BENCH_DIR)/build.start
	verilator --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module srs_chest_tb --Mdir $(BENCH_DIR)/obj -o srs_chest_tb \
	  --build-jobs $(BENCH_THREADS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }
	@touch -r $(BENCH_DIR)/build.start $@

# One log a run; a run passes on a last line of BENCH PASS with no BENCH FAIL above it
define bench_runs
@mkdir -p $(2)
@failed=0; total_start=$$(date +%s.%N); \
while read -r args; do \
  [ -z "$$args" ] && continue; \
  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
  start=$$(date +%s.%N); \
  timeout 300 $(1) $$args $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $(2)/$$name.log 2>&1; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  last=$$(grep -v '^- ' $(2)/$$name.log | tail -1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/$$name.log; then verdict=pass; \
  else verdict=FAIL; failed=$$((failed + 1)); fi; \
  printf '%-22s %-4s %6.1f s\n' "$$name" "$$verdict" "$$seconds"; \
done < tb/runs.txt; \
printf 'all runs %.1f s, %d failed\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)" "$$failed"; \
[ $$failed -eq 0 ]
endef

sim: $(BENCH_BINARY)
	$(call bench_runs,$(BENCH_BINARY),$(BENCH_DIR)/logs)

sim-one: $(BENCH_BINARY)
	@test -n "$(TEST)" || { echo "give TEST=name"; exit 1; }
	@mkdir -p $(BENCH_DIR)/logs
	$(BENCH_BINARY) +test=$(TEST) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) | tee $(BENCH_DIR)/logs/test=$(TEST).log
	@grep -v '^- ' $(BENCH_DIR)/logs/test=$(TEST).log | tail -1 | grep -qx 'BENCH PASS'

# CLOCK PROBE
# Every run again, with a probe around the bench that holds each slice's clock pin to the bench's expectations
CLOCK_BINARY := $(BENCH_DIR)/clock/obj/srs_clock_probe
CLOCK_SOURCES := tb/clock_probe/srs_clock_probe.sv $(BENCH_SOURCES)

$(CLOCK_BINARY): $(CLOCK_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)/clock
	@touch $(BENCH_DIR)/clock/build.start
	verilator --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module srs_clock_probe --Mdir $(BENCH_DIR)/clock/obj -o srs_clock_probe \
	  --build-jobs $(BENCH_THREADS) $(CLOCK_SOURCES) > $(BENCH_DIR)/clock/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/clock/build.log; exit 1; }
	@touch -r $(BENCH_DIR)/clock/build.start $@

sim-clock: $(CLOCK_BINARY)
	$(call bench_runs,$(CLOCK_BINARY),$(BENCH_DIR)/clock/logs)
