# Tool commands of the lower-power level

# Synthesis and layout sessions on the level's own cores
LP_PINNED     = taskset -c $(LP_CPUS)
LP_SYNTH_RUN  = $(LP_PINNED) $(SYNTHESIS) tools/synth.tcl
LP_LAYOUT_RUN = LAYOUT_COMMANDS=$(LAYOUT_COMMANDS) $(LP_PINNED) $(LAYOUT) -exit

# Prove the level's placed netlist equal to its own patched sources
# The sources are those of build/lp/src/design.json, the stages those of the level's synthesis.
LP_EQ_DIR := $(LP_DIR)/equivalence
LP_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_SRC)/design.json"))["files"]))')

$(LP_EQ_DIR)/passed: $(LP_DIR)/place.odb $(LP_SYNTH_DIR)/wsched.v flow/equivalence_netlist.tcl $(EQUIV_JOB)
	@test -n "$(LP_RTL)" || { echo "equivalence: no sources in $(LP_SRC)/design.json"; exit 1; }
	rm -rf $(LP_EQ_DIR) && mkdir -p $(LP_EQ_DIR)/in
	$(LP_PINNED) $(SYNTHESIS) ref --top wsched --blackbox fakeregfile_64x64 --blackbox fakeram_256x64 --blackbox droop_temp_sensor \
	  --remove-port scan_out $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $(LP_EQ_DIR)/in/ref.v --findings $(LP_EQ_DIR)/in/ref.findings \
	  $(LP_RTL) > $(LP_EQ_DIR)/ref.log 2>&1 || { tail -20 $(LP_EQ_DIR)/ref.log; exit 1; }
	$(LP_ENV) CHECK_STAGE=place EQUIVALENCE_NETLIST=$(LP_EQ_DIR)/in/netlist.v $(LP_LAYOUT_RUN) flow/equivalence_netlist.tcl \
	  > $(LP_EQ_DIR)/netlist.log 2>&1 || { tail -20 $(LP_EQ_DIR)/netlist.log; exit 1; }
	cp -r $(LP_SYNTH_DIR)/stages $(LP_EQ_DIR)/in/stages
	sed "s|@LIBERTY@|$(EQ_LIBS)|" $(EQUIV_JOB) > $(LP_EQ_DIR)/job.yaml
	cd "$$(realpath $(LP_EQ_DIR))" && $(LP_PINNED) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
	@touch $@

.PHONY: lp-equivalence lp-equivalence-case
lp-equivalence: $(LP_EQ_DIR)/passed

# The same proof must fail with the level's iss_valid output inverted
# The case reuses the proved run's reference and stages, so only the checker runs again.
LP_EQ_CASE_DIR := $(LP_DIR)/equivalence_case

$(LP_EQ_CASE_DIR)/failed: $(LP_EQ_DIR)/passed $(FAST_EQ_CASE)
	@rm -rf $(LP_EQ_CASE_DIR) && mkdir -p $(LP_EQ_CASE_DIR)/in
	@cp -r $(LP_EQ_DIR)/in/ref.v $(LP_EQ_DIR)/in/ref.v.boxes $(LP_EQ_DIR)/in/stages $(LP_EQ_CASE_DIR)/in/
	@cp $(LP_EQ_DIR)/job.yaml $(LP_EQ_CASE_DIR)/job.yaml
	@python3 $(FAST_EQ_CASE) $(LP_EQ_DIR)/in/netlist.v $(LP_EQ_CASE_DIR)/in/netlist.v
	@cd "$$(realpath $(LP_EQ_CASE_DIR))" && $(LP_PINNED) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then tail -5 run.log; echo "equivalence: passed a netlist with iss_valid inverted"; exit 1; fi; \
	  grep -q 'Verdict: NOT-EQUIVALENT' run.log && grep -q 'Found difference for PO: iss_valid ' run.log || \
	    { tail -5 run.log; echo "equivalence: exit $$status, but not on the inverted iss_valid"; exit 1; }
	@grep 'Found difference\|Verdict' $(LP_EQ_CASE_DIR)/run.log | sed 's/^\[[^]]*\] //'
	@echo "equivalence: the check fails on $(FAST_EQ_CASE), as it must"
	@touch $@

lp-equivalence-case: $(LP_EQ_CASE_DIR)/failed
