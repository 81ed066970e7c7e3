# Testbench builds and runs in Verilator and in the simulator (poppy)
#
# make -f tools/sim.mk bench-verilator    every run, two-state, as sign-off runs them
# make -f tools/sim.mk bench-sim          every run in the four-state simulator
# make -f tools/sim.mk bench-verilator-starts   every run from random and all-ones starts
# make -f tools/sim.mk fast-bench         the 950 MHz grade's runs in both simulators
# TB_RUNS, TB_SEED and TB_PERIOD_NS narrow or change the runs.

VERILATOR    ?= verilator
SIMULATOR_TB ?= poppy
TB_THREADS   ?= 4
TB_CPUS      ?= 8-11
TB_PINNED    := taskset -c $(TB_CPUS)

TB_BUILD     ?= build/tb
TB_TOP       := wsched_tb
TB_PERIOD_NS ?= 1.176
TB_SEED      ?= 1
TB_RUNS      ?= workload branch_loop diverge scoreboard credits alarm pick_order resets ring meet random

TB_MODELS := views/fakeregfile_64x64_model.v views/fakeram_256x64_model.v views/droop_temp_sensor_model.sv \
             tb/icg_cell_model.sv
TB_BENCH  := tb/sensor_bench_pkg.sv model/wsched_model_pkg.sv tb/wsched_tb_pkg.sv \
             tb/wsched_front_end.sv tb/wsched_collectors.sv tb/wsched_writeback.sv \
             tb/wsched_branch_unit.sv tb/wsched_ring_agent.sv tb/wsched_tb.sv
TB_RTL     = $(shell cat rtl/files.f)
TB_SOURCES = $(TB_BENCH) $(TB_MODELS) $(TB_RTL)

.PHONY: bench-verilator bench-sim bench-verilator-build

# ---- Verilator ----
TB_VL_DIR := $(TB_BUILD)/verilator
TB_VL_BIN := $(TB_VL_DIR)/V$(TB_TOP)

$(TB_VL_BIN): $(TB_SOURCES) rtl/files.f
	mkdir -p $(TB_VL_DIR)
	$(TB_PINNED) $(VERILATOR) --binary --timing -j $(TB_THREADS) --top-module $(TB_TOP) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SIDEEFFECT -Wno-TIMESCALEMOD \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  -Mdir $(TB_VL_DIR) $(TB_SOURCES) > $(TB_VL_DIR)/build.log 2>&1 || (tail -40 $(TB_VL_DIR)/build.log; exit 1)

bench-verilator-build: $(TB_VL_BIN)

bench-verilator: $(TB_VL_BIN)
	@mkdir -p $(TB_VL_DIR)/logs
	@failed=0; start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  log=$(TB_VL_DIR)/logs/$$run.log; \
	  t0=$$(date +%s.%N); \
	  $(TB_PINNED) $(TB_VL_BIN) +test=$$run +seed=$(TB_SEED) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-12s %-11s %5.1f s  %s\n' $$run "$$last" $$(echo "$$t1 - $$t0" | bc) \
	    "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "verilator: $$failed failed, $$(echo "$$(date +%s.%N) - $$start" | bc) s in all"; \
	[ $$failed -eq 0 ]

# ---- four-state simulator ----
TB_SIM_DIR := $(TB_BUILD)/sim

bench-sim: $(TB_SOURCES)
	@mkdir -p $(TB_SIM_DIR)/logs
	@printf '%s\n' $(TB_SOURCES) > $(TB_SIM_DIR)/files.f
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_SIM_DIR)/logs/$$run.log; \
	  $(TB_PINNED) $(SIMULATOR_TB) sim -f $(TB_SIM_DIR)/files.f --top $(TB_TOP) --seed $(TB_SEED) \
	    --threads 1 --cache $(TB_SIM_DIR)/cache \
	    +test=$$run +seed=$(TB_SEED) +period_ns=$(TB_PERIOD_NS) > $$log 2> $$log.stderr; \
	  last=$$(tail -1 $$log); \
	  printf '%-12s %-11s %s\n' $$run "$$last" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "simulator: $$failed failed"; \
	[ $$failed -eq 0 ]

# ---- Verilator from random and all-ones starts, as the gate-level runs begin ----
TB_XI_DIR := $(TB_BUILD)/verilator-starts
TB_XI_BIN := $(TB_XI_DIR)/V$(TB_TOP)
TB_STARTS ?= 1 2 3

$(TB_XI_BIN): $(TB_SOURCES) rtl/files.f
	mkdir -p $(TB_XI_DIR)
	$(TB_PINNED) $(VERILATOR) --binary --timing -j $(TB_THREADS) --top-module $(TB_TOP) \
	  --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SIDEEFFECT -Wno-TIMESCALEMOD \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  -Mdir $(TB_XI_DIR) $(TB_SOURCES) > $(TB_XI_DIR)/build.log 2>&1 || (tail -40 $(TB_XI_DIR)/build.log; exit 1)

.PHONY: bench-verilator-starts
bench-verilator-starts: $(TB_XI_BIN)
	@mkdir -p $(TB_XI_DIR)/logs
	@failed=0; \
	for start in ones $(TB_STARTS); do \
	  if [ $$start = ones ]; then plus="+verilator+rand+reset+1"; else plus="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
	  for run in $(TB_RUNS); do \
	    log=$(TB_XI_DIR)/logs/$$run.$$start.log; \
	    $(TB_PINNED) $(TB_XI_BIN) $$plus +test=$$run +seed=$(TB_SEED) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    [ "$$last" = "BENCH PASS" ] || { failed=$$((failed + 1)); echo "$$run from start $$start: $$last"; }; \
	  done; \
	done; \
	echo "verilator from random starts: $$failed failed"; \
	[ $$failed -eq 0 ]

# ---- the 950 MHz grade: release 1.3's bench at the grade's period ----
FAST_TB_GRADE   := $(or $(FAST_DIR),build/fast)
FAST_TB_DESIGN  := $(FAST_TB_GRADE)/src/design.json
FAST_TB_DIR     := $(TB_BUILD)/$(notdir $(FAST_TB_GRADE))
FAST_TB_BENCH    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_TB_DESIGN)"))["bench"]["files"]))')
FAST_TB_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_TB_DESIGN)"))["files"]))')
FAST_TB_SOURCES  = $(FAST_TB_BENCH) $(TB_MODELS) $(FAST_TB_RTL)

.PHONY: fast-bench fast-bench-verilator fast-bench-sim fast-bench-case

# Refresh the grade's patched copy, then run it in both simulators
fast-bench:
	@$(MAKE) --no-print-directory fast-src
	@$(MAKE) --no-print-directory -f tools/sim.mk fast-bench-verilator fast-bench-sim

$(FAST_TB_DESIGN):
	@echo "fast-bench: no $@, run make fast-src first"; exit 1

# List the runs as the design file gives them
# Each run must carry the grade's core period, because the testbench clocks at 1.176 ns otherwise.
$(FAST_TB_DIR)/runs.txt: $(FAST_TB_DESIGN)
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"][0]; \
	  runs = design["bench"]["plusargs"]; \
	  slow = [run for run in runs if f"+period_ns={period}" not in run.split()]; \
	  runs and not slow or sys.exit(f"fast-bench: FAIL runs without +period_ns={period}: {slow or runs}"); \
	  print("\n".join(runs))' $< > $@.part
	@mv $@.part $@

# Throughput of the workload run and the worst latencies over the runs in log folder $(1)
# A run without its figures fails the target, as a missing figure is no pass.
fast_bench_figures = missing=0; \
  for log in $(1)/*.log; do \
    for figure in select_to_issue_cycles alarm_to_stop_cycles; do \
      grep -q "^FIGURE $$figure " $$log || { echo "fast-bench: no $$figure in $$log"; missing=1; }; \
    done; \
  done; \
  gops=$$(sed -n 's/^FIGURE lane_gops //p' $(1)/workload.log 2>/dev/null); \
  [ -n "$$gops" ] || { echo "fast-bench: no lane_gops in $(1)/workload.log"; missing=1; }; \
  select=$$(sed -n 's/^FIGURE select_to_issue_cycles //p' $(1)/*.log | sort -n | tail -1); \
  alarm=$$(sed -n 's/^FIGURE alarm_to_stop_cycles //p' $(1)/*.log | sort -n | tail -1); \
  echo "$(2): throughput $$gops G lane-ops/s, select to issue at most $$select cycles, alarm to stop at most $$alarm cycles"; \
  [ $$missing -eq 0 ]

FAST_TB_VL_DIR := $(FAST_TB_DIR)/verilator
FAST_TB_VL_BIN := $(FAST_TB_VL_DIR)/V$(TB_TOP)

$(FAST_TB_VL_BIN): $(FAST_TB_DESIGN) $(FAST_TB_SOURCES)
	mkdir -p $(FAST_TB_VL_DIR)
	$(TB_PINNED) $(VERILATOR) --binary --timing -j $(TB_THREADS) --top-module $(TB_TOP) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SIDEEFFECT -Wno-TIMESCALEMOD \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  -Mdir $(FAST_TB_VL_DIR) $(FAST_TB_SOURCES) > $(FAST_TB_VL_DIR)/build.log 2>&1 || (tail -40 $(FAST_TB_VL_DIR)/build.log; exit 1)

fast-bench-verilator: $(FAST_TB_VL_BIN) $(FAST_TB_DIR)/runs.txt
	@rm -rf $(FAST_TB_VL_DIR)/logs && mkdir -p $(FAST_TB_VL_DIR)/logs
	@failed=0; start=$$(date +%s.%N); \
	while read -r plusargs; do \
	  run=$$(echo "$$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	  log=$(FAST_TB_VL_DIR)/logs/$$run.log; \
	  t0=$$(date +%s.%N); \
	  $(TB_PINNED) $(FAST_TB_VL_BIN) $$plusargs > $$log 2>&1 < /dev/null; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-12s %-11s %5.1f s  %s\n' $$run "$$last" $$(echo "$$t1 - $$t0" | bc) \
	    "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < $(FAST_TB_DIR)/runs.txt; \
	echo "fast verilator: $$failed failed, $$(echo "$$(date +%s.%N) - $$start" | bc) s in all"; \
	$(call fast_bench_figures,$(FAST_TB_VL_DIR)/logs,fast verilator) && [ $$failed -eq 0 ]

FAST_TB_SIM_DIR := $(FAST_TB_DIR)/sim

fast-bench-sim: $(FAST_TB_DESIGN) $(FAST_TB_SOURCES) $(FAST_TB_DIR)/runs.txt
	@rm -rf $(FAST_TB_SIM_DIR)/logs && mkdir -p $(FAST_TB_SIM_DIR)/logs
	@printf '%s\n' $(FAST_TB_SOURCES) > $(FAST_TB_SIM_DIR)/files.f
	@failed=0; \
	while read -r plusargs; do \
	  run=$$(echo "$$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	  log=$(FAST_TB_SIM_DIR)/logs/$$run.log; \
	  $(TB_PINNED) $(SIMULATOR_TB) sim -f $(FAST_TB_SIM_DIR)/files.f --top $(TB_TOP) --seed $(TB_SEED) \
	    --threads 1 --cache $(FAST_TB_SIM_DIR)/cache \
	    $$plusargs > $$log 2> $$log.stderr < /dev/null; \
	  last=$$(tail -1 $$log); \
	  printf '%-12s %-11s %s\n' $$run "$$last" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < $(FAST_TB_DIR)/runs.txt; \
	echo "fast simulator: $$failed failed"; \
	$(call fast_bench_figures,$(FAST_TB_SIM_DIR)/logs,fast simulator) && [ $$failed -eq 0 ]

# The run list must refuse a run without the grade's period, and the figures a log without them
FAST_TB_SLOW_CASE := tests/cases/fast_bench_run_without_period.json
FAST_TB_BARE_CASE := tests/cases/fast_bench_without_figures

fast-bench-case:
	@rm -rf $(FAST_TB_DIR)/case && mkdir -p $(FAST_TB_DIR)/case
	@if $(MAKE) --no-print-directory -f tools/sim.mk $(FAST_TB_DIR)/case/runs.txt FAST_TB_DESIGN=$(FAST_TB_SLOW_CASE) \
	  FAST_TB_DIR=$(FAST_TB_DIR)/case > $(FAST_TB_DIR)/case/runs.log 2>&1; then \
	  echo "fast-bench listed a run without the grade's period"; exit 1; fi
	@grep -q "FAIL runs without +period_ns=1.052: \['+test=alarm'\]" $(FAST_TB_DIR)/case/runs.log || \
	  { cat $(FAST_TB_DIR)/case/runs.log; echo "fast-bench failed on $(FAST_TB_SLOW_CASE), but not on its alarm run"; exit 1; }
	@$(CAUGHT) 'FAIL' $(FAST_TB_DIR)/case/runs.log

	@if { $(call fast_bench_figures,$(FAST_TB_BARE_CASE),case); } > $(FAST_TB_DIR)/case/figures.log 2>&1; then \
	  cat $(FAST_TB_DIR)/case/figures.log; echo "fast-bench passed logs without figures"; exit 1; fi
	@for figure in select_to_issue_cycles alarm_to_stop_cycles lane_gops; do \
	  grep -q "no $$figure in $(FAST_TB_BARE_CASE)/workload.log" $(FAST_TB_DIR)/case/figures.log || \
	    { cat $(FAST_TB_DIR)/case/figures.log; echo "fast-bench missed: no $$figure"; exit 1; }; done
	@grep '^fast-bench: no' $(FAST_TB_DIR)/case/figures.log
	@echo "fast-bench fails on $(FAST_TB_SLOW_CASE) and $(FAST_TB_BARE_CASE), as it must"
