# wsched build

.DEFAULT_GOAL := flow-ci

include tools/tools.mk
include flow/flow.mk
include tools/equivalence.mk

.PHONY: synth floorplan place early equivalence check-floorplan check-floorplan-case check-ci-case flow-ci picture timing

# Synthesis and layout through placement
synth: $(SYNTH_DIR)/wsched.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
picture: $(FLOW_DIR)/place.png
timing: $(FLOW_DIR)/reports/timing_func.rpt $(FLOW_DIR)/reports/timing_shift.rpt

# Floorplan and scan targets of the placed design
check-floorplan: $(FLOW_DIR)/place.odb
	$(FLOW_ENV) CHECK_STAGE=place $(LAYOUT_RUN) flow/check_floorplan.tcl

# The same check must fail on a damaged copy
check-floorplan-case: $(FLOW_DIR)/place.odb
	@if $(FLOW_ENV) CHECK_STAGE=place CHECK_CASE=tests/cases/floorplan_bad_sensor.tcl $(LAYOUT_RUN) flow/check_floorplan.tcl \
	  > $(FLOW_DIR)/logs/check_floorplan_case.log 2>&1; then echo "check-floorplan passed a bad floorplan"; exit 1; fi
	@grep -q 'FAIL  sensor centre at' $(FLOW_DIR)/logs/check_floorplan_case.log
	@grep 'FAIL' $(FLOW_DIR)/logs/check_floorplan_case.log
	@echo "check-floorplan fails on tests/cases/floorplan_bad_sensor.tcl, as it must"

# The flow checks must fail on broken constraints, a loose macro and an open supply pin
check-ci-case: $(FLOW_DIR)/place.odb
	@if $(FLOW_ENV) CHECK_MODE=func CHECK_STAGE=place CHECK_CASE=tests/cases/ci_bad_design.tcl $(LAYOUT_RUN) flow/ci_checks.tcl \
	  > $(FLOW_DIR)/logs/ci_case.log 2>&1; then echo "the flow checks passed a broken design"; exit 1; fi
	@for expected in "port 'no_such_port' not found" "unconstrained endpoint iss_valid" "not fixed" "overlap" "is unconnected"; do \
	  grep -q "FAIL: .*$$expected" $(FLOW_DIR)/logs/ci_case.log || { echo "the flow checks missed: $$expected"; exit 1; }; done
	@grep 'FAIL' $(FLOW_DIR)/logs/ci_case.log
	@echo "the flow checks fail on tests/cases/ci_bad_design.tcl, as they must"

# CI: synthesis through placement, with the checks that stop a landing
flow-ci: $(FLOW_DIR)/ci_func.ok $(FLOW_DIR)/ci_shift.ok check-floorplan check-floorplan-case check-ci-case timing

# Early sign-off of the placed DEF
SIGNOFF_CONFIG ?= signoff/wsched.toml
early: $(FLOW_DIR)/place.odb
	$(PINNED) $(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def --out $(FLOW_DIR)/early -j $(FLOW_THREADS)

# Equivalence of the placed netlist with the RTL
equivalence: $(EQ_DIR)/passed

# Test command: what every landing must pass
.PHONY: ci lock function bench
ci: lock function flow-ci equivalence early

lock:
	$(SIGNOFF) lock

# Specification checks, testbench, coverage and mutants under the sign-off command
function:
	$(PINNED) $(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FLOW_THREADS) --out $(BUILD)/signoff/function

# Every testbench run in both simulators
bench:
	$(MAKE) -f tools/sim.mk bench-verilator bench-sim
