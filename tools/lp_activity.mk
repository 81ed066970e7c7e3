# Macro activity, power by part and bank slack of release 1.3

FLOW_THREADS := 3
FLOW_CPUS    := 8-10
include tools/tools.mk

LP_DIR       := build/lp-power
LP_SOURCE    := build/eco2/src
LP_SIGNOFF   := build/signoff/wsched_eco2
LP_RUNS      := workload branch_loop
LP_PERIOD_NS := 1.176
LP_SEED      := 1
LP_PIN_ROWS  := 45

VERILATOR ?= verilator

LP_MODELS := views/fakeregfile_64x64_model.v views/fakeram_256x64_model.v views/droop_temp_sensor_model.sv \
             tb/icg_cell_model.sv tb/lp_activity_monitor.sv

# Sources of a patched tree: the bench as the design file lists it, the RTL as rtl/files.f does
# $(call lp_sources,TREE)
lp_sources = $(shell python3 -c 'import json, sys; tree = sys.argv[1]; \
  design = json.load(open(tree + "/design.json")); \
  print(" ".join(tree + "/" + name.split("/src/", 1)[1] for name in design["bench"]["files"]))' $(1)) \
  $(addprefix $(1)/,$(shell grep -v '^\s*\(#\|$$\)' $(1)/rtl/files.f))

# Build the bench with the monitor bound in
# $(call lp_build,DIR,SOURCES)
lp_build = mkdir -p $(1) && printf '%s\n' $(2) > $(1)/files.f && \
  taskset -c $(FLOW_CPUS) $(VERILATOR) --binary --timing -j $(FLOW_THREADS) --top-module wsched_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SIDEEFFECT -Wno-TIMESCALEMOD \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Mdir $(1)/obj -f $(1)/files.f > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }

# Run each test and keep its log
# $(call lp_run,DIR)
lp_run = for run in $(LP_RUNS); do \
    echo "activity: $(1) +test=$$run"; \
    taskset -c $(FLOW_CPUS) $(1)/obj/Vwsched_tb +test=$$run +seed=$(LP_SEED) +period_ns=$(LP_PERIOD_NS) \
      > $(1)/$$run.log 2>&1 < /dev/null; \
  done

# Duties and edges by macro role, from one log
# A log without BENCH PASS or with another count of pin rows than the macros have fails.
# $(call lp_table,LOG)
lp_table = awk -v rows=$(LP_PIN_ROWS) -v file=$(1) ' \
  function role(path) { \
    if (path ~ /g_pc_bank/) return "PC banks"; \
    if (path ~ /u_ib_ram/) return "instruction buffer"; \
    if (path ~ /u_ctxa_ram/) return "context A"; \
    if (path ~ /u_ctxb_ram/) return "context B"; \
    if (path ~ /u_bar_ram/) return "barrier macros"; \
    if (path ~ /u_sensor/) return "sensor"; \
    return ""; } \
  /^BENCH PASS/ { passed = 1 } \
  /^ACTIVITY / { \
    found++; name = role($$2); \
    if (name == "") { print "activity: FAIL " file ": no macro role for " $$2; bad = 1; next } \
    if (NF != 18 || $$7 != "cycles" || $$17 != "after_launch_edges") { print "activity: FAIL " file ": cannot read " $$0; bad = 1; next } \
    key = name " " $$4 " " $$6; count[key]++; order[key] = name; pin[key] = $$4; signal[key] = $$6; \
    cycles[key] += $$8; enabled[key] += $$10; edges[key] += $$12; \
    late_cycles[key] += $$14; late_enabled[key] += $$16; late_edges[key] += $$18; \
    instance = $$2; sub(/\.u_lp_[a-z]+$$/, "", instance); sub(/^wsched_tb\.dut\./, "", instance); \
    printf "pin %-44s %-5s %-7s duty %6.4f  edges %6d of %6d cycles  after launch %6d of %6d\n", \
      instance, $$4, $$6, $$10 / $$8, $$12, $$8, $$18, $$14 > (file ".pins") } \
  END { \
    if (!passed) { print "activity: FAIL " file " has no BENCH PASS"; bad = 1 } \
    if (found != rows) { print "activity: FAIL " file " has " found " pin rows, " rows " expected"; bad = 1 } \
    if (bad) exit 1; \
    printf "%-20s %-5s %-7s %5s %8s %10s %12s %12s %12s\n", "role", "pin", "enable", "pins", "duty", "edges/cycle", \
      "duty after", "edges/cycle", "edges after"; \
    for (key in count) \
      printf "%-20s %-5s %-7s %5d %8.4f %10.4f %12.4f %12.4f %12d\n", order[key], pin[key], signal[key], count[key], enabled[key] / cycles[key], edges[key] / cycles[key], \
        late_enabled[key] / late_cycles[key], late_edges[key] / late_cycles[key], late_edges[key] | "sort"; \
  }' $(1)

.PHONY: lp-activity lp-activity-patched lp-activity-case lp-power-parts lp-power-parts-case lp-bank-slack lp-clock-pin-units lp-clock-pin-units-case \
  lp-bank-slack-case lp-cases

# ---- release 1.3's RTL ----
LP_SIM13 := $(LP_DIR)/sim-1.3

lp-activity:
	@$(call lp_build,$(LP_SIM13),$(call lp_sources,$(LP_SOURCE)) $(LP_MODELS))
	@$(call lp_run,$(LP_SIM13))
	@status=0; for run in $(LP_RUNS); do \
	  echo "activity: release 1.3, +test=$$run, $$(grep -h '^FIGURE cycles' $(LP_SIM13)/$$run.log)"; \
	  $(call lp_table,$(LP_SIM13)/$$run.log) > $(LP_SIM13)/$$run.table || status=1; cat $(LP_SIM13)/$$run.table; \
	done; exit $$status

# ---- release 1.3's sources with eco/lp.patch ----
# The macro gate cells' models are tb/icg_macro_cell_model.sv.
LP_SIMLP  := $(LP_DIR)/sim-lp
LP_TREE   := $(LP_DIR)/src-lp
LP_GATE_MODEL := tb/icg_macro_cell_model.sv

# The patched tree is made before the bench's recipe is read, which lists its files
.PHONY: lp-src-patched
lp-src-patched:
	@test -f eco/lp.patch || { echo "activity: FAIL eco/lp.patch is missing"; exit 1; }
	@rm -rf $(LP_TREE) && mkdir -p $(LP_DIR) && cp -r $(LP_SOURCE) $(LP_TREE)
	@cd $(LP_TREE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/lp.patch > $(CURDIR)/$(LP_DIR)/lp_patch.log 2>&1 || \
	  { cat $(CURDIR)/$(LP_DIR)/lp_patch.log; echo "activity: FAIL eco/lp.patch does not apply"; exit 1; }

lp-activity-patched: lp-src-patched
	@mkdir -p $(LP_SIMLP)
	@$(call lp_build,$(LP_SIMLP),$(call lp_sources,$(LP_TREE)) $(LP_MODELS) $(LP_GATE_MODEL))
	@$(call lp_run,$(LP_SIMLP))
	@status=0; for run in $(LP_RUNS); do \
	  echo "activity: patched, +test=$$run, $$(grep -h '^FIGURE cycles' $(LP_SIMLP)/$$run.log)"; \
	  $(call lp_table,$(LP_SIMLP)/$$run.log) > $(LP_SIMLP)/$$run.table || status=1; cat $(LP_SIMLP)/$$run.table; \
	done; exit $$status

# The table must refuse a log that lost a pin row
LP_ACTIVITY_CASE := tests/cases/lp_activity_missing_pin.log

lp-activity-case:
	@mkdir -p $(LP_DIR)/case && cp $(LP_ACTIVITY_CASE) $(LP_DIR)/case/
	@if $(call lp_table,$(LP_DIR)/case/$(notdir $(LP_ACTIVITY_CASE))) > $(LP_DIR)/case/activity.txt 2>&1; then \
	  cat $(LP_DIR)/case/activity.txt; echo "activity: passed a log with a missing pin row"; exit 1; fi
	@grep -q "has 44 pin rows, 45 expected" $(LP_DIR)/case/activity.txt || \
	  { cat $(LP_DIR)/case/activity.txt; echo "activity: failed, but not on the missing row"; exit 1; }
	@$(CAUGHT) 'FAIL' $(LP_DIR)/case/activity.txt
	@echo "activity: fails on $(LP_ACTIVITY_CASE), as it must"

# ---- power by part, with sign-off's own activity and extraction ----
# Release 1.3's run by default; the level's with LP_SIGNOFF=build/signoff/wsched_lp
# LP_POWER_DEF=build/lp/final.def LP_POWER_LIMITS=signoff/wsched_lp.limits.toml LP_DIR=build/lp-power-after
LP_POWER_DEF    ?= build/eco2/final.def
LP_POWER_LIMITS ?= signoff/wsched_eco2.limits.toml
LP_POWER_ENV = POWER_SIGNOFF=$(LP_SIGNOFF) POWER_DEF=$(LP_POWER_DEF) \
  POWER_LIMITS=$(LP_POWER_LIMITS)

lp-power-parts:
	@mkdir -p $(LP_DIR)/power
	@$(LP_POWER_ENV) POWER_OUT=$(LP_DIR)/power taskset -c $(FLOW_CPUS) $(PICTURE) -no_splash -no_init -threads $(FLOW_THREADS) \
	  -exit flow/power_parts.tcl > $(LP_DIR)/power/power_parts.log 2>&1 || { grep -E '^power:|Error' $(LP_DIR)/power/power_parts.log; exit 1; }
	@grep '^power:' $(LP_DIR)/power/power_parts.log

# Each bad input must stop the script: a report without its power figure, a table with a line cut short
LP_POWER_CASES := tests/cases/lp_power_no_figure tests/cases/lp_power_cut_line

lp-power-parts-case:
	@for case in $(LP_POWER_CASES); do \
	  out=$(LP_DIR)/case/$$(basename $$case); rm -rf $$out && mkdir -p $$out; \
	  if $(LP_POWER_ENV) POWER_OUT=$$out POWER_CASE=$$case taskset -c $(FLOW_CPUS) $(PICTURE) -no_splash -no_init \
	    -threads $(FLOW_THREADS) -exit flow/power_parts.tcl > $$out/power_parts.log 2>&1; then \
	    echo "power: passed on $$case"; exit 1; fi; \
	  grep -q "^power: FAIL $$(cat $$case/expected)" $$out/power_parts.log || \
	    { tail -5 $$out/power_parts.log; echo "power: failed on $$case, but not as expected"; exit 1; }; \
	  $(CAUGHT) '^power: FAIL' $$out/power_parts.log; \
	done
	@echo "power: fails on $(LP_POWER_CASES), as it must"

# ---- per-warp bank slack and the macro clock gates at SS ----
LP_SLACK_ENV = FLOW_BUILD=$(LP_DIR)/slack FLOW_THREADS=$(FLOW_THREADS) NETLIST=build/synth/wsched.v \
  SLACK_DB=build/eco2/final.odb SLACK_SPEF=$(LP_SIGNOFF)/parasitics/SS.spef

lp-bank-slack:
	@mkdir -p $(LP_DIR)/slack
	@$(LP_SLACK_ENV) SLACK_REPORT=$(LP_DIR)/slack/banks_slow.txt $(LAYOUT_RUN) flow/bank_slack.tcl \
	  > $(LP_DIR)/slack/banks_slow.log 2>&1 || { grep -E '^slack:|Error' $(LP_DIR)/slack/banks_slow.log; exit 1; }
	@grep '^slack:' $(LP_DIR)/slack/banks_slow.log

# A bank list with a register that the layout lacks must stop the script
LP_SLACK_CASE := tests/cases/lp_bank_missing.tcl

lp-bank-slack-case:
	@mkdir -p $(LP_DIR)/case
	@if $(LP_SLACK_ENV) SLACK_CASE=$(LP_SLACK_CASE) SLACK_REPORT=$(LP_DIR)/case/banks_slow.txt $(LAYOUT_RUN) flow/bank_slack.tcl \
	  > $(LP_DIR)/case/banks_slow.log 2>&1; then echo "slack: passed $(LP_SLACK_CASE)"; exit 1; fi
	@grep -q '^slack: FAIL bank u_intake.no_such_bank has no register' $(LP_DIR)/case/banks_slow.log || \
	  { tail -5 $(LP_DIR)/case/banks_slow.log; echo "slack: failed, but not on the missing bank"; exit 1; }
	@$(CAUGHT) '^slack: FAIL' $(LP_DIR)/case/banks_slow.log
	@echo "slack: fails on $(LP_SLACK_CASE), as it must"

# Register clock-pin power by unit, from the breakdown's clock_pins.tsv, and its bad input
lp-clock-pin-units:
	@python3 flow/clock_pin_units.py $(LP_DIR)/power/clock_pins.tsv

lp-clock-pin-units-case:
	@if python3 flow/clock_pin_units.py tests/cases/clock_pins_bad.tsv > $(LP_DIR)/clock_pins_case.log 2>&1; then \
	  echo "clock pins: passed tests/cases/clock_pins_bad.tsv"; exit 1; fi
	@grep -q "clock pins: FAIL tests/cases/clock_pins_bad.tsv line 2: cannot read" $(LP_DIR)/clock_pins_case.log || \
	  { cat $(LP_DIR)/clock_pins_case.log; echo "clock pins: failed, but not on the unreadable line"; exit 1; }
	@cat $(LP_DIR)/clock_pins_case.log
	@echo "clock pins: fails on tests/cases/clock_pins_bad.tsv, as it must"

lp-cases: lp-activity-case lp-power-parts-case lp-bank-slack-case lp-clock-pin-units-case
