# Scan shift simulation of the routed netlist in the simulator (poppy)

SCAN_DIR    := $(LAYOUT_DIR)/scan
SCAN_CELLS  := $(SCAN_DIR)/cells
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SCAN_VIEWS  := views/fakeregfile_64x64_model.v views/fakeram_256x64_model.v views/droop_temp_sensor_stub.v
SCAN_SIM     = $(PINNED) $(SIMULATOR) sim -nospecify --threads $(FLOW_THREADS) --top scan_shift_tb

# Cell models for every threshold flavour
# The kit has RVT models alone. LVT and SLVT copies differ only in their module names, and their
# shared primitives are guarded against a second definition.
$(SCAN_CELLS)/models.f: $(CELL_MODELS)
	@mkdir -p $(SCAN_CELLS)
	@for model in $(CELL_MODELS); do name=$$(basename $$model .v); cp $$model $(SCAN_CELLS)/$$name.v; \
	  for flavour in L SL; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(SCAN_CELLS)/$${name}_$$flavour.v; done; done
	@ls $(SCAN_CELLS)/*.v > $@

# Chains, netlist, bench and run in one folder: $(1) the folder, $(2) a case that damages the netlist,
# whose run shows only what the bench caught
define scan_run
$(SCAN_DIR)/$(1)/result: $(LAYOUT_DIR)/final.odb flow/scan_netlist.tcl flow/scan_bench.py $(SCAN_CELLS)/models.f $(2)
	@rm -rf $(SCAN_DIR)/$(1) && mkdir -p $(SCAN_DIR)/$(1)
	$(LAYOUT_ENV) CHECK_STAGE=final SCAN_DIR=$(SCAN_DIR)/$(1) $(if $(2),CHECK_CASE=$(2)) $(LAYOUT_RUN) flow/scan_netlist.tcl \
	  > $(SCAN_DIR)/$(1)/netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/$(1)/netlist.log; exit 1; }
	@grep '^\(scan\|case\): ' $(SCAN_DIR)/$(1)/netlist.log
	$(PYTHON_EXE) flow/scan_bench.py $(SCAN_DIR)/$(1)/chains.txt $(SCAN_DIR)/$(1)/netlist.v $(SCAN_DIR)/$(1)/scan_shift_tb.sv
	@cat $(SCAN_CELLS)/models.f > $(SCAN_DIR)/$(1)/files.f
	@printf '%s\n' $(SCAN_VIEWS) $(SCAN_DIR)/$(1)/netlist.v $(SCAN_DIR)/$(1)/scan_shift_tb.sv >> $(SCAN_DIR)/$(1)/files.f
	$(SCAN_SIM) -f $(SCAN_DIR)/$(1)/files.f --cache $(SCAN_DIR)/cache > $(SCAN_DIR)/$(1)/sim.log 2>&1; echo $$$$? > $$@
	@$(if $(2),$(CAUGHT) '^scan: chain|SCAN FAIL' $(SCAN_DIR)/$(1)/sim.log | head -14,grep '^scan: \|SCAN\|Error\|error' $(SCAN_DIR)/$(1)/sim.log | head -14)
endef
$(eval $(call scan_run,chains))
$(eval $(call scan_run,swapped,tests/cases/scan_swapped_cells.tcl))
