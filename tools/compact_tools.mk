# Tool commands of the compact level

# Synthesis and layout sessions on the level's own cores
COMPACT_PINNED     = taskset -c $(COMPACT_CPUS)
COMPACT_SYNTH_RUN  = $(COMPACT_PINNED) $(SYNTHESIS) tools/synth.tcl
COMPACT_LAYOUT_RUN = LAYOUT_COMMANDS=$(LAYOUT_COMMANDS) $(COMPACT_PINNED) $(LAYOUT) -exit

# Prove the level's placed netlist equal to release 1.5's patched sources
COMPACT_EQ_DIR := $(COMPACT_DIR)/equivalence
COMPACT_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_SRC)/design.json"))["files"]))')

$(COMPACT_EQ_DIR)/passed: $(COMPACT_DIR)/place.odb $(COMPACT_SYNTH_DIR)/wsched.v flow/equivalence_netlist.tcl $(EQUIV_JOB)
	@test -n "$(COMPACT_RTL)" || { echo "equivalence: no sources in $(LP_SRC)/design.json"; exit 1; }
	rm -rf $(COMPACT_EQ_DIR) && mkdir -p $(COMPACT_EQ_DIR)/in
	$(COMPACT_PINNED) $(SYNTHESIS) ref --top wsched --blackbox fakeregfile_64x64 --blackbox fakeram_256x64 --blackbox droop_temp_sensor \
	  --remove-port scan_out $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $(COMPACT_EQ_DIR)/in/ref.v --findings $(COMPACT_EQ_DIR)/in/ref.findings \
	  $(COMPACT_RTL) > $(COMPACT_EQ_DIR)/ref.log 2>&1 || { tail -20 $(COMPACT_EQ_DIR)/ref.log; exit 1; }
	$(COMPACT_ENV) CHECK_STAGE=place EQUIVALENCE_NETLIST=$(COMPACT_EQ_DIR)/in/netlist.v $(COMPACT_LAYOUT_RUN) flow/equivalence_netlist.tcl \
	  > $(COMPACT_EQ_DIR)/netlist.log 2>&1 || { tail -20 $(COMPACT_EQ_DIR)/netlist.log; exit 1; }
	cp -r $(COMPACT_SYNTH_DIR)/stages $(COMPACT_EQ_DIR)/in/stages
	sed "s|@LIBERTY@|$(EQ_LIBS)|" $(EQUIV_JOB) > $(COMPACT_EQ_DIR)/job.yaml
	cd "$$(realpath $(COMPACT_EQ_DIR))" && $(COMPACT_PINNED) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
	@touch $@

.PHONY: compact-equivalence compact-equivalence-case
compact-equivalence: $(COMPACT_EQ_DIR)/passed

# The same proof must fail with the level's iss_valid output inverted
# The case reuses the proved run's reference and stages, so only the checker runs again.
COMPACT_EQ_CASE_DIR := $(COMPACT_DIR)/equivalence_case

$(COMPACT_EQ_CASE_DIR)/failed: $(COMPACT_EQ_DIR)/passed $(FAST_EQ_CASE)
	@rm -rf $(COMPACT_EQ_CASE_DIR) && mkdir -p $(COMPACT_EQ_CASE_DIR)/in
	@cp -r $(COMPACT_EQ_DIR)/in/ref.v $(COMPACT_EQ_DIR)/in/ref.v.boxes $(COMPACT_EQ_DIR)/in/stages $(COMPACT_EQ_CASE_DIR)/in/
	@cp $(COMPACT_EQ_DIR)/job.yaml $(COMPACT_EQ_CASE_DIR)/job.yaml
	@python3 $(FAST_EQ_CASE) $(COMPACT_EQ_DIR)/in/netlist.v $(COMPACT_EQ_CASE_DIR)/in/netlist.v
	@cd "$$(realpath $(COMPACT_EQ_CASE_DIR))" && $(COMPACT_PINNED) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then tail -5 run.log; echo "equivalence: passed a netlist with iss_valid inverted"; exit 1; fi; \
	  grep -q 'Verdict: NOT-EQUIVALENT' run.log && grep -q 'Found difference for PO: iss_valid ' run.log || \
	    { tail -5 run.log; echo "equivalence: exit $$status, but not on the inverted iss_valid"; exit 1; }
	@grep 'Found difference\|Verdict' $(COMPACT_EQ_CASE_DIR)/run.log | sed 's/^\[[^]]*\] //'
	@echo "equivalence: the check fails on $(FAST_EQ_CASE), as it must"
	@touch $@

compact-equivalence-case: $(COMPACT_EQ_CASE_DIR)/failed
