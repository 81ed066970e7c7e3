# Testbench builds and runs in Verilator and in the simulator (poppy)
#
# make -f tools/sim.mk bench-verilator    every run, two-state, as sign-off runs them
# make -f tools/sim.mk bench-sim          every run in the four-state simulator
# make -f tools/sim.mk bench-verilator-starts   every run from random and all-ones starts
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
