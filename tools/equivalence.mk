# Equivalence rule of the make flow

# Prove the placed netlist equal to the RTL
# The checker takes no path through a link and no input in its own folder, so it runs in the real
# folder with its inputs one level down. The scan outputs leave both sides and scan_en is held at 0.
EQ_DIR     := $(FLOW_DIR)/equivalence
comma      := ,
EQ_LIBS    := $(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))

$(EQ_DIR)/passed: $(FLOW_DIR)/place.odb $(SYNTH_DIR)/wsched.v flow/equivalence_netlist.tcl $(EQUIV_JOB)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(EQUIV_REF_RUN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings \
	  $(RTL_SOURCES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	$(FLOW_ENV) CHECK_STAGE=place EQUIVALENCE_NETLIST=$(EQ_DIR)/in/netlist.v $(LAYOUT_RUN) flow/equivalence_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed "s|@LIBERTY@|$(EQ_LIBS)|" $(EQUIV_JOB) > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
	@touch $@
