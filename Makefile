# wsched build

.DEFAULT_GOAL := flow-ci

# A bad case's output: the lines that its check caught, shown without the word FAIL
CAUGHT := python3 flow/caught.py

include tools/tools.mk
include flow/flow.mk
include tools/equivalence.mk
include tools/xcheck.mk
include flow/eco.mk
include flow/spares.mk
include flow/eco2.mk
include flow/base_layers.mk
include flow/fast.mk
include flow/fast_checks.mk
include flow/fast_spares.mk
include flow/fast_ci.mk
include flow/lp.mk
include flow/lp_checks.mk
include flow/lp_ci.mk
include tools/lp_tools.mk
include tools/lp_verify.mk
include tools/lp_xcheck.mk
include flow/lp_views.mk
include flow/compact.mk
include tools/compact_tools.mk
include flow/compact_checks.mk
include tools/compact_xcheck.mk
include flow/compact_views.mk
include flow/compact_ci.mk
include tools/branch_power.mk

.PHONY: synth floorplan place early equivalence check-floorplan check-floorplan-case check-ci-case flow-ci picture timing

# Synthesis and layout through placement
synth: $(SYNTH_DIR)/wsched.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
picture: $(FLOW_DIR)/place.png
picture-final: $(LAYOUT_DIR)/final.png
timing: $(FLOW_DIR)/reports/timing_func.rpt $(FLOW_DIR)/reports/timing_shift.rpt

# The README's picture, committed from the routed block
.PHONY: readme-picture
readme-picture: $(LAYOUT_DIR)/placement.png
	cp $< runs/placement.png

# Floorplan and scan targets of the placed design
check-floorplan: $(FLOW_DIR)/place.odb
	$(FLOW_ENV) CHECK_STAGE=place $(LAYOUT_RUN) flow/check_floorplan.tcl

# The same check must fail on a damaged copy
check-floorplan-case: $(FLOW_DIR)/place.odb
	@if $(FLOW_ENV) CHECK_STAGE=place CHECK_CASE=tests/cases/floorplan_bad_sensor.tcl $(LAYOUT_RUN) flow/check_floorplan.tcl \
	  > $(FLOW_DIR)/logs/check_floorplan_case.log 2>&1; then echo "check-floorplan passed a bad floorplan"; exit 1; fi
	@grep -q 'FAIL  sensor centre at' $(FLOW_DIR)/logs/check_floorplan_case.log
	@$(CAUGHT) 'FAIL' $(FLOW_DIR)/logs/check_floorplan_case.log
	@echo "check-floorplan fails on tests/cases/floorplan_bad_sensor.tcl, as it must"

# The flow checks must fail on broken constraints, a loose macro and an open supply pin
check-ci-case: $(FLOW_DIR)/place.odb
	@if $(FLOW_ENV) CHECK_MODE=func CHECK_STAGE=place CHECK_CASE=tests/cases/ci_bad_design.tcl $(LAYOUT_RUN) flow/ci_checks.tcl \
	  > $(FLOW_DIR)/logs/ci_case.log 2>&1; then echo "the flow checks passed a broken design"; exit 1; fi
	@for expected in "port 'no_such_port' not found" "unconstrained endpoint iss_valid" "not fixed" "overlap" "is unconnected"; do \
	  grep -q "FAIL: .*$$expected" $(FLOW_DIR)/logs/ci_case.log || { echo "the flow checks missed: $$expected"; exit 1; }; done
	@$(CAUGHT) 'FAIL' $(FLOW_DIR)/logs/ci_case.log
	@echo "the flow checks fail on tests/cases/ci_bad_design.tcl, as they must"

# The display of a bad case's output must fail on a log without the line that it looks for
.PHONY: caught-case
caught-case:
	@mkdir -p $(BUILD)
	@if $(CAUGHT) 'FAIL' tests/cases/caught_without_fail.log > $(BUILD)/caught_case.log 2>&1; then \
	  echo "caught: passed a log without FAIL"; exit 1; fi
	@grep -q "^caught: FAIL no line of tests/cases/caught_without_fail.log matches 'FAIL'" $(BUILD)/caught_case.log || \
	  { cat $(BUILD)/caught_case.log; echo "caught: failed, but not on the missing line"; exit 1; }
	@echo "caught fails on tests/cases/caught_without_fail.log, as it must"

# CI: synthesis through placement, with the checks that stop a landing
flow-ci: caught-case $(FLOW_DIR)/ci_func.ok $(FLOW_DIR)/ci_shift.ok check-floorplan check-floorplan-case check-ci-case timing

# Early sign-off of the placed DEF, which is release 1.0's
early: $(FLOW_DIR)/place.odb
	$(PINNED) $(SIGNOFF) run signoff/wsched.toml --early $(FLOW_DIR)/place.def --out $(FLOW_DIR)/early -j $(FLOW_THREADS)

# Equivalence of the placed netlist with the RTL
equivalence: $(EQ_DIR)/passed

# Test command: what every landing must pass
# CI runs the 850 MHz checks and those of the 950 MHz grade side by side, each half on cores of its
# own and one step at a time. The lower-power level's flow steps follow the 850 MHz ones on their
# cores, and its lane-PC harness follows the grade's steps. Both halves read release 1.3's patched sources, so these are made
# first and neither half may remake them while the other reads them.
.PHONY: ci ci-850 ci-fast ci-850-steps ci-fast-steps lock function bench
CI_850_CPUS    ?= 0-7
CI_850_THREADS ?= 8
CI_SHARED      := -o $(ECO2_DIR)/src.hash -o $(ECO2_SRC)/design.json

ci:
	@$(MAKE) --no-print-directory eco2-src
	@$(MAKE) --no-print-directory lp-src $(LP_SHARED)
	@$(MAKE) --no-print-directory -j2 ci-850 ci-fast

ifdef CI_SERIAL
.NOTPARALLEL:
endif

# Run each half with its output tagged, and time it
ci-850 ci-fast: SHELL := /bin/bash
ci-850 ci-fast: .SHELLFLAGS := -o pipefail -c

ci-850:
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory ci-850-steps CI_SERIAL=1 $(CI_SHARED) FLOW_CPUS=$(CI_850_CPUS) FLOW_THREADS=$(CI_850_THREADS) \
	    XCHECK_CPUS=$(CI_850_CPUS) 2>&1 | sed -u 's/^/850:  /'; \
	  status=$$?; echo "850:  ci steps $$([ $$status = 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s on cores $(CI_850_CPUS)"; \
	  exit $$status

ci-fast:
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory ci-fast-steps CI_SERIAL=1 $(CI_SHARED) FLOW_CPUS=$(FAST_CPUS) FLOW_THREADS=$(FAST_THREADS) \
	    COMPACT_CPUS=$(FAST_CPUS) \
	    2>&1 | sed -u 's/^/fast: /'; \
	  status=$$?; echo "fast: ci steps $$([ $$status = 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s on cores $(FAST_CPUS)"; \
	  exit $$status

ci-850-steps: lock function flow-commands flow-commands-case script-reads script-reads-case xcheck xcheck-case eco-xcheck eco2-xcheck flow-ci equivalence early \
  $(LP_CI_STEPS)
ci-fast-steps: fast-function fast-flow-ci fast-equivalence fast-equivalence-case fast-early lp-verify-ci compact-ci

lock:
	$(SIGNOFF) lock

# Specification checks, testbench, coverage and mutants of the patched design under the sign-off command
function: eco2-src
	$(PINNED) $(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FLOW_THREADS) --out $(BUILD)/signoff/function

# Every testbench run in both simulators
bench:
	$(MAKE) -f tools/sim.mk bench-verilator bench-sim

include tools/scan.mk

# Layout after placement
.PHONY: clock_tree route gds scan-sim scan-sim-case clocks clock-case check-final check-final-case check-final-scan-case \
  check-final-spare bumps
clock_tree: $(FLOW_DIR)/clock_tree.odb
route: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
bumps: $(LAYOUT_DIR)/reports/bump_sources.toml

# Shift a pattern through every chain of the routed netlist
scan-sim: $(SCAN_DIR)/chains/result
	@test "$$(cat $<)" = 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/chains/sim.log || { echo "scan: shift simulation failed"; exit 1; }
	@echo "scan: every chain shifts as its order says"

# The same simulation must fail with two flops of a chain swapped
scan-sim-case: $(SCAN_DIR)/swapped/result
	@if test "$$(cat $<)" = 0 || ! grep -q 'SCAN FAIL' $(SCAN_DIR)/swapped/sim.log; then echo "scan: passed a swapped chain"; exit 1; fi
	@echo "scan: the shift simulation fails on tests/cases/scan_swapped_cells.tcl, as it must"

# Insertion delay and skew at every corner
clocks: $(LAYOUT_DIR)/reports/clock_slow.rpt $(LAYOUT_DIR)/reports/clock_typical.rpt $(LAYOUT_DIR)/reports/clock_fast.rpt

# The clock check must fail with a macro clocked from the port
clock-case: $(LAYOUT_DIR)/final.odb
	@if $(LAYOUT_ENV) CLOCK_CORNER=slow CHECK_STAGE=final CHECK_CASE=tests/cases/clock_bad_macro.tcl $(LAYOUT_RUN) flow/report_clock.tcl \
	  > $(LAYOUT_DIR)/logs/clock_case.log 2>&1; then echo "clock: passed a macro clocked from the port"; exit 1; fi
	@grep -q 'FAIL skew' $(LAYOUT_DIR)/logs/clock_case.log
	@$(CAUGHT) 'FAIL' $(LAYOUT_DIR)/logs/clock_case.log
	@echo "clock: the check fails on tests/cases/clock_bad_macro.tcl, as it must"

# Outline, utilization, SLVT share, macros and chains of the routed block
check-final: $(LAYOUT_DIR)/final.odb
	$(LAYOUT_ENV) CHECK_STAGE=final $(LAYOUT_RUN) flow/check_floorplan.tcl > $(LAYOUT_DIR)/logs/check_final.log 2>&1 || { grep 'FAIL' $(LAYOUT_DIR)/logs/check_final.log; exit 1; }
	@grep 'SLVT\|utilization\|3:2\|spare flop\|every target' $(LAYOUT_DIR)/logs/check_final.log

# The same check must fail on a stretched, crowded block with too many SLVT cells
check-final-case: $(LAYOUT_DIR)/final.odb
	@if $(LAYOUT_ENV) CHECK_STAGE=final CHECK_CASE=tests/cases/final_bad_mix.tcl $(LAYOUT_RUN) flow/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/logs/check_final_case.log 2>&1; then echo "check-final passed a bad block"; exit 1; fi
	@for expected in "is 3:2" "placed utilization" "SLVT on"; do \
	  grep -q "FAIL .*$$expected" $(LAYOUT_DIR)/logs/check_final_case.log || { echo "check-final missed: $$expected"; exit 1; }; done
	@$(CAUGHT) 'FAIL' $(LAYOUT_DIR)/logs/check_final_case.log
	@echo "check-final fails on tests/cases/final_bad_mix.tcl, as it must"

# The same check must fail on a flop off its chain, an enable on a tie cell and a spare-named flop
# with a live input. The spare-named one still counts as a scan flop, so two are off scan_en and
# two off the chains.
check-final-scan-case: $(LAYOUT_DIR)/final.odb
	@if $(LAYOUT_ENV) CHECK_STAGE=final CHECK_CASE=tests/cases/final_bad_scan.tcl $(LAYOUT_RUN) flow/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/logs/check_final_scan_case.log 2>&1; then echo "check-final passed bad scan flops"; exit 1; fi
	@for expected in "scan flops (.* found, 2 missing: .*spare_999_sdfh_1" "every scan enable on scan_en (2 off it: .*spare_999_sdfh_1" \
	  "1 spare-named flop kept in with an input not tied: spare_999_sdfh_1 (D)"; do \
	  grep -q "FAIL .*$$expected" $(LAYOUT_DIR)/logs/check_final_scan_case.log || { echo "check-final missed: $$expected"; exit 1; }; done
	@$(CAUGHT) 'FAIL' $(LAYOUT_DIR)/logs/check_final_scan_case.log
	@echo "check-final fails on tests/cases/final_bad_scan.tcl, as it must"

# On the layout of a metal-only change, the same check must fail on a used spare flop off its chain
# and on an unlisted spare flop with a live input
.PHONY: check-final-used-case
check-final-used-case: $(LAYOUT_DIR)/final.odb
	@if $(LAYOUT_ENV) CHECK_STAGE=final CHECK_CASE=tests/cases/final_bad_used_spare.tcl $(LAYOUT_RUN) flow/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/logs/check_final_used_case.log 2>&1; then echo "check-final passed bad used spares"; exit 1; fi
	@for expected in "the chains hold all .* missing: .*u_regs.stop_disable" "1 spare-named flop kept in with an input not tied: spare_5_sdfh_1 (D)"; do \
	  grep -q "FAIL .*$$expected" $(LAYOUT_DIR)/logs/check_final_used_case.log || { echo "check-final missed: $$expected"; exit 1; }; done
	@$(CAUGHT) 'FAIL' $(LAYOUT_DIR)/logs/check_final_used_case.log
	@echo "check-final fails on tests/cases/final_bad_used_spare.tcl, as it must"

# The same check must pass with one tied spare flop more, which it leaves out with the rest
check-final-spare: $(LAYOUT_DIR)/final.odb check-final
	@$(LAYOUT_ENV) CHECK_STAGE=final CHECK_CASE=tests/cases/final_spare_flop.tcl $(LAYOUT_RUN) flow/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/logs/check_final_spare.log 2>&1 || { grep 'FAIL' $(LAYOUT_DIR)/logs/check_final_spare.log; exit 1; }
	@layout=$$(sed -n 's/^  ok    \([0-9]*\) spare flops\{0,1\} left out.*/\1/p' $(LAYOUT_DIR)/logs/check_final.log); \
	  with_case=$$(sed -n 's/^  ok    \([0-9]*\) spare flops\{0,1\} left out.*/\1/p' $(LAYOUT_DIR)/logs/check_final_spare.log); \
	  test -n "$$layout" && test "$$with_case" = "$$((layout + 1))" || \
	  { echo "check-final left out $$with_case spare flops with the case, not one more than the layout's $$layout"; exit 1; }
	@grep 'spare flop\|every target' $(LAYOUT_DIR)/logs/check_final_spare.log
	@echo "check-final passes on tests/cases/final_spare_flop.tcl, leaving its spare flop out with the layout's"

# Hand-off views of the routed block
.PHONY: handoff handoff-check handoff-check-case
handoff: $(addprefix $(VIEW_DIR)/,$(HANDOFF_VIEWS))
	@ls -l $(VIEW_DIR)

# Read the views in CHECK_VIEWS back as the shader core does, with tables and logs in CHECK_OUT:
# port timing of the flat block and of the model in a harness at each corner, without and with
# the port driver, then the constraints, the LEF and Liberty, and the GDS
define handoff_check_steps
mkdir -p $(CHECK_OUT); rm -f $(CHECK_OUT)/*.tsv; status=0; \
for corner in $(VIEW_CORNERS); do for drive in none port; do for view in flat model; do \
  log=$(CHECK_OUT)/timing_$${view}_$${corner}_$$drive.log; \
  $(LAYOUT_ENV) VIEW_DIR=$(CHECK_VIEWS) CHECK_DIR=$(CHECK_OUT) CHECK_VIEW=$$view CHECK_CORNER=$$corner CHECK_DRIVE=$$drive \
    $(LAYOUT_RUN) flow/handoff_timing.tcl > $$log 2>&1 || { tail -5 $$log; status=1; }; \
  grep '^handoff: ' $$log; \
done; done; done; \
for mode in func shift; do \
  $(LAYOUT_ENV) VIEW_DIR=$(CHECK_VIEWS) CHECK_MODE=$$mode $(LAYOUT_RUN) flow/handoff_check_sdc.tcl \
    > $(CHECK_OUT)/sdc_$$mode.log 2>&1 || status=1; \
  grep '^sdc: \|^  \|^Error' $(CHECK_OUT)/sdc_$$mode.log; \
done; \
$(LAYOUT_ENV) VIEW_DIR=$(CHECK_VIEWS) CHECK_DIR=$(CHECK_OUT) $(LAYOUT_RUN) flow/handoff_check.tcl \
  > $(CHECK_OUT)/views.log 2>&1 || status=1; \
grep '^handoff: \|^  \|^Error' $(CHECK_OUT)/views.log; \
$(GDS_RUN) flow/handoff_check_gds.py $(CHECK_VIEWS) > $(CHECK_OUT)/gds.log 2>&1 || status=1; \
cat $(CHECK_OUT)/gds.log; \
exit $$status
endef

handoff-check: CHECK_VIEWS = $(VIEW_DIR)
handoff-check: CHECK_OUT = $(LAYOUT_DIR)/handoff_check
handoff-check: handoff
	@$(handoff_check_steps)

# The same check must fail on a moved pin, a dropped and a shifted arc, and an unknown cell
handoff-check-case: CHECK_VIEWS = $(LAYOUT_DIR)/handoff_case/views
handoff-check-case: CHECK_OUT = $(LAYOUT_DIR)/handoff_case/check
handoff-check-case: handoff
	@rm -rf $(LAYOUT_DIR)/handoff_case
	@python3 tests/cases/handoff_bad_views.py $(VIEW_DIR) $(CHECK_VIEWS)
	@if ( $(handoff_check_steps) ) > $(LAYOUT_DIR)/handoff_case/case.log 2>&1; then \
	  echo "handoff-check passed damaged views"; exit 1; fi
	@for expected in "dec_valid (east M4, not north M5)" "M5: .*GDS labels each on its LEF pin (dec_valid at" \
	  "slow .*launch_valid setup (flat only)" "slow .*iss_valid late (+2[0-9]" "no_such_cell/D"; do \
	  grep -q "FAIL .*$$expected" $(LAYOUT_DIR)/handoff_case/case.log || { echo "handoff-check missed: $$expected"; exit 1; }; done
	@$(CAUGHT) 'FAIL' $(LAYOUT_DIR)/handoff_case/case.log
	@echo "handoff-check fails on tests/cases/handoff_bad_views.py, as it must"

# Drop at the sensor's supply pins, from the whole sign-off run, and its bad case
SIGNOFF_OUT ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
.PHONY: sensor-ir sensor-ir-case signoff-run signoff
sensor-ir:
	$(PYTHON_EXE) flow/sensor_ir.py $(SIGNOFF_OUT)

sensor-ir-case:
	@mkdir -p $(LAYOUT_DIR)/logs
	@if $(PYTHON_EXE) flow/sensor_ir.py $(SIGNOFF_OUT) tests/cases/sensor_ir_drop.csv \
	  > $(LAYOUT_DIR)/logs/sensor_ir_case.log 2>&1; then echo "sensor-ir passed a sagging VDDS pin"; exit 1; fi
	@$(CAUGHT) 'FAIL .*/VDDS' $(LAYOUT_DIR)/logs/sensor_ir_case.log
	@echo "sensor-ir fails on tests/cases/sensor_ir_drop.csv, as it must"

# Clock insertion at each macro and corner, as a table for the run record
.PHONY: clock-table
clock-table: clocks
	@python3 flow/clock_table.py $(LAYOUT_DIR)/reports | tee $(LAYOUT_DIR)/reports/clock_table.rst

# Drop record of the whole sign-off run: power of each macro kind, worst point of each net
.PHONY: drop-summary drop-summary-case
DROP_SOURCES_CONFIG ?= signoff/wsched_block.toml
drop-summary:
	@mkdir -p $(LAYOUT_DIR)/logs
	@python3 flow/drop_summary.py $(SIGNOFF_OUT) $(DROP_SOURCES_CONFIG) $(SIGNOFF_CONFIG:.toml=.limits.toml) | tee $(LAYOUT_DIR)/logs/drop_summary.log

# The record must fail on a run without drop files
drop-summary-case:
	@mkdir -p $(LAYOUT_DIR)/logs
	@if python3 flow/drop_summary.py tests/cases/drop_without_ir signoff/wsched_block.toml $(SIGNOFF_CONFIG:.toml=.limits.toml) \
	  > $(LAYOUT_DIR)/logs/drop_summary_case.log 2>&1; then echo "drop-summary passed a run without drop files"; exit 1; fi
	@$(CAUGHT) 'FAIL no .*VDD.voltage.csv' $(LAYOUT_DIR)/logs/drop_summary_case.log
	@echo "drop-summary fails on tests/cases/drop_without_ir, as it must"

# The whole sign-off run of the routed block
# One whole run at a time: with both grades building side by side, the second waits for the lock,
# because two runs together would need more memory than the machine has.
SIGNOFF_FLAGS ?=
signoff-run: $(LAYOUT_DIR)/final.gds $(if $(filter $(ECO_DIR) $(SPARES_DIR),$(LAYOUT_DIR)),$(ECO_DIR)/synth/wsched.v) \
  $(if $(filter $(ECO2_DIR),$(LAYOUT_DIR)),$(ECO2_DIR)/synth/wsched.v)
	@mkdir -p $(BUILD)/signoff
	flock $(BUILD)/signoff/whole-run.lock $(PINNED) $(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS)

# Further draws of the DRC deck's windows, one sign-off folder a seed, and the windows covered;
# the default seeds are those of runs/drc-draws.rst.
# One make runs every draw (make -j N runs N at a time): makes side by side on one build
# folder would race on the stage stamps.
DRC_SEEDS   ?= $(shell seq 1 42)
DRC_THREADS ?= 4
DRC_DIR     := $(LAYOUT_DIR)/drc
.PHONY: drc-draws drc-windows drc-windows-case
drc-draws: $(foreach seed,$(DRC_SEEDS),$(DRC_DIR)/s$(seed).done)
$(DRC_DIR)/s%.done: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(DRC_DIR)
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) --only drc --seed $* --out $(DRC_DIR)/s$* -j $(DRC_THREADS) \
	  > $(DRC_DIR)/s$*.log 2>&1 || { tail -5 $(DRC_DIR)/s$*.log; exit 1; }
	@grep 'drc ' $(DRC_DIR)/s$*.log | sed 's/^/seed $*: /'
	@sha256sum $< > $@

# The finished draws, and the draw of the whole sign-off run where there is one; on the ECO's
# layout, also which of its windows were drawn
DRC_LIST ?= $(if $(filter $(ECO_DIR) $(SPARES_DIR) $(ECO2_DIR),$(LAYOUT_DIR)),$(LAYOUT_DIR)/reports/eco_windows.txt)
DRC_EXTRA ?= $(dir $(wildcard $(SIGNOFF_OUT)/report.json))
drc-windows:
	$(PYTHON_EXE) flow/drc_windows.py --def $(LAYOUT_DIR)/final.def $(if $(DRC_LIST),--windows $(DRC_LIST)) $(LAYOUT_DIR)/final.gds $(DRC_EXTRA) \
	  $(patsubst %.done,%/,$(shell ls -d $(DRC_DIR)/s*.done 2>/dev/null | sort -V))

# The window count must fail on a draw whose clips are missing
drc-windows-case: $(LAYOUT_DIR)/final.gds
	@if $(PYTHON_EXE) flow/drc_windows.py $(LAYOUT_DIR)/final.gds tests/cases/drc_draw_without_clips \
	  > $(LAYOUT_DIR)/logs/drc_windows_case.log 2>&1; then echo "drc-windows passed a draw without clips"; exit 1; fi
	@$(CAUGHT) 'FAIL .*holds 0 clips' $(LAYOUT_DIR)/logs/drc_windows_case.log
	@echo "drc-windows fails on tests/cases/drc_draw_without_clips, as it must"

# What each window left by the draws holds: macros, power straps, cells and signal wire
DRC_LEFT     := $(LAYOUT_DIR)/reports/drc_windows_left.txt
DRC_CONTENTS := $(LAYOUT_DIR)/reports/drc_window_contents.rst
DRC_LEFS     := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef views/droop_temp_sensor.lef
.PHONY: drc-window-contents drc-window-contents-case
drc-window-contents:
	@mkdir -p $(LAYOUT_DIR)/reports
	$(PYTHON_EXE) flow/drc_windows.py --def $(LAYOUT_DIR)/final.def $(if $(DRC_LIST),--windows $(DRC_LIST)) --left $(DRC_LEFT) \
	  $(LAYOUT_DIR)/final.gds $(DRC_EXTRA) $(patsubst %.done,%/,$(shell ls -d $(DRC_DIR)/s*.done 2>/dev/null | sort -V))
	$(PYTHON_EXE) flow/drc_window_contents.py --def $(LAYOUT_DIR)/final.def $(addprefix --lef ,$(DRC_LEFS)) \
	  --out $(DRC_CONTENTS) $(DRC_LEFT)

# The contents must fail on a window off the die
drc-window-contents-case: $(LAYOUT_DIR)/final.def
	@mkdir -p $(LAYOUT_DIR)/logs
	@if $(PYTHON_EXE) flow/drc_window_contents.py --def $< $(addprefix --lef ,$(DRC_LEFS)) \
	  --out $(LAYOUT_DIR)/logs/drc_window_contents_case.rst tests/cases/drc_windows_off_die.txt \
	  > $(LAYOUT_DIR)/logs/drc_window_contents_case.log 2>&1; then echo "drc-window-contents passed a window off the die"; exit 1; fi
	@$(CAUGHT) 'FAIL window \(25,3\) .*off the die' $(LAYOUT_DIR)/logs/drc_window_contents_case.log
	@echo "drc-window-contents fails on tests/cases/drc_windows_off_die.txt, as it must"

# The feed points in the sign-off configuration must be those of this layout's straps
BUMPS_CONFIG ?= signoff/wsched_block.toml
.PHONY: bumps-current
bumps-current: $(LAYOUT_DIR)/reports/bump_sources.toml
	@if sed 1d $< | grep -vxFf $(BUMPS_CONFIG) | grep -q .; then \
	  echo "bumps: $(BUMPS_CONFIG) lists other feed points than $<; copy them under [power]"; exit 1; fi
	@echo "bumps: $(BUMPS_CONFIG) lists the feed points of this layout"

# Every result from a clean checkout, the two grades side by side on cores of their own, then the
# grade's pins and timing views against release 1.3's
.PHONY: signoff-sides signoff-side-850 signoff-side-fast signoff-850 signoff-fast fast-views-compare
signoff:
	$(MAKE) --no-print-directory eco2-src
	$(MAKE) --no-print-directory -j2 signoff-side-850 signoff-side-fast
	$(MAKE) --no-print-directory fast-pin-check fast-pin-check-case fast-views-compare
	$(MAKE) --no-print-directory lp-pin-check lp-pin-check-case lp-views-compare lp-views-compare-case -o $(ECO2_DIR)/src.hash -o $(ECO2_SRC)/design.json
	$(MAKE) --no-print-directory compact-pin-check compact-pin-check-case compact-views-compare compact-views-compare-case \
	  compact-ports compact-ports-case $(COMPACT_SHARED)
	$(MAKE) --no-print-directory -j4 branch-power branch-power-case BRANCH_CPUS=0-14 $(COMPACT_SHARED)

# The lower-power and compact levels follow release 1.3's chain on its cores, since the grade keeps
# its 7 threads
signoff-side-850:
	$(MAKE) --no-print-directory -j1 signoff-850 -o $(ECO2_DIR)/src.hash -o $(ECO2_SRC)/design.json
	$(MAKE) --no-print-directory -j1 signoff-lp -o $(ECO2_DIR)/src.hash -o $(ECO2_SRC)/design.json
	$(MAKE) --no-print-directory -j1 signoff-compact $(COMPACT_SHARED)

# The lower-power level's lane-PC harness follows the grade on its cores
signoff-side-fast:
	$(MAKE) --no-print-directory -j1 signoff-fast -o $(ECO2_DIR)/src.hash -o $(ECO2_SRC)/design.json \
	  FLOW_CPUS=$(FAST_CPUS) FLOW_THREADS=$(FAST_THREADS)
	$(MAKE) --no-print-directory -j1 lp-verify -o $(ECO2_DIR)/src.hash -o $(ECO2_SRC)/design.json
	$(MAKE) --no-print-directory -j1 lp-verify-2state -o $(ECO2_DIR)/src.hash -o $(ECO2_SRC)/design.json

# The 850 MHz grade: the release 1.0 layout, release 1.1's ECO on it and release 1.2's spare stage
# on that, each of which must repeat its GDS, then release 1.3's metal-only stage, which must
# repeat its GDS too, and own checks of its layout, sign-off, the drop at the sensor, and the
# hand-off views read back as the shader core does
signoff-850: configs-same configs-same-case eco2-gds-check eco2-gds-check-case flow-commands flow-commands-case script-reads script-reads-case flow-ci xcheck xcheck-case eco-xcheck eco2-xcheck base-gds-check base-gds-check-case \
  eco-gds-check eco-gds-check-case eco-taps eco-taps-case eco-mutants eco-mutants-case spares-windows \
  spares-distance spares-distance-case spares-table-check spares-gds-check spares-gds-check-case \
  eco2-taps eco2-taps-case eco2-mutants eco2-mutants-case eco2-windows used-spares-table-check spares-distance-unused \
  base-layers base-layers-case scan-sim scan-sim-case clocks clock-case \
  check-final check-final-case check-final-scan-case check-final-used-case check-final-spare bumps-current drc-windows-case
	$(MAKE) signoff-run
	$(MAKE) sensor-ir sensor-ir-case drop-summary drop-summary-case
	$(MAKE) handoff-check handoff-check-case views-compare views-compare-case
	$(MAKE) clock-table drc-windows

# The 950 MHz grade from synthesis: its layout, own checks, sign-off, drop, and hand-off views
signoff-fast: fast-gds fast-gds-check fast-gds-check-case fast-check-final fast-check-final-case fast-check-final-scan-case fast-spares-checks \
  fast-scan-sim fast-scan-sim-case fast-clocks fast-clock-case fast-bumps-current fast-xcheck fast-xcheck-case \
  fast-grid-case fast-grid-windows
	$(MAKE) signoff-run $(FAST_AS_LAYOUT)
	$(MAKE) fast-after-signoff

# The lower-power level from synthesis: its layout, own checks, sign-off, drop, and hand-off views
.PHONY: signoff-lp lp-after-signoff
signoff-lp: lp-gds lp-gds-check lp-gds-check-case lp-checks lp-bumps-current lp-xcheck lp-xcheck-case
	$(MAKE) signoff-run $(LP_AS_LAYOUT)
	$(MAKE) lp-after-signoff

lp-after-signoff:
	$(MAKE) sensor-ir sensor-ir-case drop-summary unit-paths $(LP_AS_LAYOUT)
	$(MAKE) handoff-check handoff-check-case $(LP_AS_LAYOUT)
	$(MAKE) clock-table drc-windows $(LP_AS_LAYOUT)

# The compact level from release 1.5's sources: its layout, own checks, sign-off, drop, and hand-off views
.PHONY: signoff-compact compact-after-signoff
signoff-compact: compact-gds compact-gds-check compact-gds-check-case compact-checks compact-grid-drop compact-grid-drop-case compact-equivalence compact-equivalence-case
	$(MAKE) signoff-run $(COMPACT_AS_LAYOUT)
	$(MAKE) compact-after-signoff

compact-after-signoff:
	$(MAKE) sensor-ir sensor-ir-case drop-summary unit-paths $(COMPACT_AS_LAYOUT) DROP_SOURCES_CONFIG=$(COMPACT_CONFIG)
	$(MAKE) handoff-check handoff-check-case $(COMPACT_AS_LAYOUT)
	$(MAKE) clock-table drc-windows $(COMPACT_AS_LAYOUT)

# The grade's steps that read its whole sign-off run
.PHONY: fast-after-signoff
fast-after-signoff:
	$(MAKE) sensor-ir sensor-ir-case drop-summary unit-paths $(FAST_AS_LAYOUT)
	$(MAKE) handoff-check handoff-check-case $(FAST_AS_LAYOUT)
	$(MAKE) clock-table drc-windows $(FAST_AS_LAYOUT) DRC_LIST=$(FAST_DIR)/reports/grid_windows.txt

# The grade's timing views must keep release 1.3's pins and arcs; its LEF is held by fast-pin-check
fast-views-compare:
	python3 flow/compare_views.py --liberty-only $(ECO2_DIR)/handoff $(FAST_DIR)/handoff

# Sign-off of release 1.2's, 1.1's and 1.0's layouts again, each in a folder of its own
.PHONY: signoff-spares signoff-eco1 signoff-base
signoff-spares: $(SPARES_DIR)/final.gds
	$(MAKE) signoff-run SIGNOFF_CONFIG=signoff/wsched_spares.toml LAYOUT_DIR=$(SPARES_DIR) SIGNOFF_OUT=$(BUILD)/signoff/wsched_spares

signoff-eco1: $(ECO_DIR)/final.gds
	$(MAKE) signoff-run SIGNOFF_CONFIG=signoff/wsched_eco1.toml LAYOUT_DIR=$(ECO_DIR) SIGNOFF_OUT=$(BUILD)/signoff/wsched_eco1

signoff-base:
	$(MAKE) signoff-run SIGNOFF_CONFIG=signoff/wsched.toml LAYOUT_DIR=$(FLOW_DIR) SIGNOFF_OUT=$(BUILD)/signoff/wsched-base

# The configurations of releases 1.0 to 1.3 must resolve to what they were at release 1.3
RELEASE_1_3_COMMIT := 21125ba
CONFIGS_850 := wsched wsched_eco1 wsched_spares wsched_eco2

# Those of releases 1.4 and 1.5 must resolve to what they were at release 1.5
RELEASE_1_5_COMMIT := 4e687b1
CONFIGS_15 := wsched_fast wsched_lp
$(BUILD)/configs/was15/signoff/wsched.toml:
	@rm -rf $(BUILD)/configs/was15 && mkdir -p $(BUILD)/configs/was15
	git archive $(RELEASE_1_5_COMMIT) signoff | tar xf - -C $(BUILD)/configs/was15
.PHONY: configs-same configs-same-case
$(BUILD)/configs/was/signoff/wsched.toml:
	@rm -rf $(BUILD)/configs/was && mkdir -p $(BUILD)/configs/was
	git archive $(RELEASE_1_3_COMMIT) signoff | tar xf - -C $(BUILD)/configs/was

configs-same: $(BUILD)/configs/was/signoff/wsched.toml $(BUILD)/configs/was15/signoff/wsched.toml
	@for name in $(CONFIGS_850); do \
	  python3 flow/resolve_config.py signoff/$$name.toml > $(BUILD)/configs/$$name.json && \
	  python3 flow/resolve_config.py signoff/$$name.toml --root $(BUILD)/configs/was > $(BUILD)/configs/$$name.was.json || exit 1; \
	  cmp -s $(BUILD)/configs/$$name.json $(BUILD)/configs/$$name.was.json || \
	    { echo "configs: FAIL signoff/$$name.toml resolves otherwise than at $(RELEASE_1_3_COMMIT)"; exit 1; }; \
	  echo "configs: signoff/$$name.toml resolves as at $(RELEASE_1_3_COMMIT)"; done
	@for name in $(CONFIGS_15); do \
	  python3 flow/resolve_config.py signoff/$$name.toml > $(BUILD)/configs/$$name.json && \
	  python3 flow/resolve_config.py signoff/$$name.toml --root $(BUILD)/configs/was15 > $(BUILD)/configs/$$name.was.json || exit 1; \
	  cmp -s $(BUILD)/configs/$$name.json $(BUILD)/configs/$$name.was.json || \
	    { echo "configs: FAIL signoff/$$name.toml resolves otherwise than at $(RELEASE_1_5_COMMIT)"; exit 1; }; \
	  echo "configs: signoff/$$name.toml resolves as at $(RELEASE_1_5_COMMIT)"; done

# The same comparison must fail on release 1.0's configuration with one budget changed
configs-same-case: $(BUILD)/configs/was/signoff/wsched.toml
	@python3 flow/resolve_config.py tests/cases/config_changed_budget.toml > $(BUILD)/configs/case.json
	@python3 flow/resolve_config.py signoff/wsched.toml --root $(BUILD)/configs/was > $(BUILD)/configs/case.was.json
	@if cmp -s $(BUILD)/configs/case.json $(BUILD)/configs/case.was.json; then echo "configs-same passed a changed budget"; exit 1; fi
	@echo "configs-same fails on tests/cases/config_changed_budget.toml, as it must"
