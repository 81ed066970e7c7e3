# Change request 1 as an ECO on the routed release 1.0 block

ECO_DIR    := $(BUILD)/eco
ECO_SRC    := $(ECO_DIR)/src
ECO_PATCH  := eco/eco1.patch
ECO_EDITS  := eco/edits.tcl
ECO_COPIED := $(shell git ls-files rtl model tb design.json doc/interface.rst 2>/dev/null || \
  find rtl model tb design.json doc/interface.rst -type f)
ECO_PATCH_RUN = python3 flow/copy_patch.py $(1) $(2) | patch -p1 -s -d $(2)
ECO_ENV     = FLOW_BUILD=$(ECO_DIR) FLOW_THREADS=$(FLOW_THREADS) ECO_BASE=$(FLOW_DIR)/final.odb ECO_EDITS=$(ECO_EDITS)
RELEASE_1_0_GDS_MD5 := 355951f14733f3330acf2b9d573fcd2e

.PHONY: eco-src eco-synth eco eco-gds eco-windows base-gds-check base-gds-check-case

# Patched copy of the sources
# The RTL, model, testbench and specification of the frozen design are copied and the patch
# applied, and design.json's paths are taken into the copy. The copy holds no other document, so
# an edit of one leaves it as it is; the patch's sections for such documents are left out.
$(eval $(call stamp_rule,$(ECO_DIR)/src.hash,$(ECO_PATCH) $(ECO_COPIED) flow/copy_patch.py))
$(ECO_SRC)/design.json: $(ECO_DIR)/src.hash
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	$(call ECO_PATCH_RUN,$(ECO_PATCH),$(ECO_SRC))
	@python3 -c 'import json, sys; path = sys.argv[1] + "/design.json"; design = json.load(open(path)); \
	  moved = lambda name: sys.argv[1] + "/" + name; \
	  design["files"] = [moved(name) for name in design["files"]]; \
	  design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]; \
	  design["spec"] = moved(design["spec"]); design["model"] = moved(design["model"]); \
	  json.dump(design, open(path, "w"), indent=2)' $(ECO_SRC)
	@echo "eco: patched copy in $(ECO_SRC)"
eco-src: $(ECO_SRC)/design.json

# Resynthesis of the patched RTL, the reference of the equivalence check
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null)
$(ECO_DIR)/synth/files.f: $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("$<"))["files"]))' > $@
$(eval $(call stamp_list_rule,$(ECO_DIR)/synth.hash,$(ECO_DIR)/synth/files.f,tools/synth.tcl $(SDC_FILES) $(SENSOR_VIEWS)))
$(ECO_DIR)/synth/wsched.v: $(ECO_DIR)/synth.hash
	@rm -rf $(ECO_DIR)/synth/stages
	$(SYNTH_RUN) $(ECO_DIR)/synth $(ECO_DIR)/synth/files.f > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_DIR)/synth/synth.log
eco-synth: $(ECO_DIR)/synth/wsched.v

# The ECO stage on the base's routed database
$(eval $(call stamp_rule,$(ECO_DIR)/eco.hash,flow/eco.tcl $(ECO_EDITS) $(FLOW_COMMON) $(FLOW_DIR)/final.odb))
$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.hash
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@cp $(FLOW_DIR)/reports/floorplan.rpt $(ECO_DIR)/reports/floorplan.rpt
	@start=$$(date +%s); $(ECO_ENV) $(LAYOUT_RUN) flow/eco.tcl > $(ECO_DIR)/logs/eco.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco.log; exit 1; }; \
	  grep -h '^eco: ' $(ECO_DIR)/logs/eco.log | grep -v 'chain . holds'; \
	  echo "eco: stage took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/logs/eco.log
eco: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/merge_gds.py
	$(GDS_RUN) flow/merge_gds.py $(ECO_DIR)/final.def $@ > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	@grep '^gds: ' $(ECO_DIR)/logs/gds.log | tail -1
eco-gds: $(ECO_DIR)/final.gds

# Changes against the base and the 10 um windows that hold them
$(ECO_DIR)/reports/eco_windows.txt: $(ECO_DIR)/final.odb $(FLOW_DIR)/final.odb flow/eco_windows.py
	python3 flow/eco_windows.py $(FLOW_DIR)/final.def $(ECO_DIR)/final.def $@
eco-windows: $(ECO_DIR)/reports/eco_windows.txt

# The base's GDS must be release 1.0's, byte for byte
base-gds-check: $(FLOW_DIR)/final.gds
	@sum=$$(md5sum < $< | cut -d' ' -f1); echo "base: GDS md5 $$sum, release 1.0 $(RELEASE_1_0_GDS_MD5)"; \
	  test "$$sum" = "$(RELEASE_1_0_GDS_MD5)" || { echo "base: FAIL the rebuilt GDS differs from release 1.0's"; exit 1; }

# The same comparison must fail on a GDS with one byte changed
base-gds-check-case: $(FLOW_DIR)/final.gds
	@mkdir -p $(ECO_DIR)/case
	@cp $< $(ECO_DIR)/case/final.gds && printf '\001' | dd of=$(ECO_DIR)/case/final.gds bs=1 seek=4096 conv=notrunc status=none
	@if $(MAKE) --no-print-directory base-gds-check FLOW_DIR=$(ECO_DIR)/case -o $(ECO_DIR)/case/final.gds > $(ECO_DIR)/case/base_gds.log 2>&1; then \
	  echo "base-gds-check passed a changed GDS"; exit 1; fi
	@$(CAUGHT) 'FAIL' $(ECO_DIR)/case/base_gds.log
	@echo "base-gds-check fails on a GDS with one byte changed, as it must"

# The nets that the edits tap must carry their signals in the base netlist
.PHONY: eco-taps eco-taps-case
$(ECO_DIR)/taps/base.v: $(FLOW_DIR)/final.odb flow/equivalence_netlist.tcl
	@mkdir -p $(@D)
	$(FLOW_ENV) CHECK_STAGE=final EQUIVALENCE_NETLIST=$@ $(LAYOUT_RUN) flow/equivalence_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
eco-taps: $(ECO_DIR)/taps/base.v
	python3 eco/taps.py $< eco/taps.txt

# The same check must fail on a table with two taps wrong
eco-taps-case: $(ECO_DIR)/taps/base.v
	@if python3 eco/taps.py $< tests/cases/eco_taps_wrong.txt > $(ECO_DIR)/taps/case.log 2>&1; then \
	  echo "eco-taps passed a wrong tap table"; exit 1; fi
	@for expected in "net11454 carries droop_code >= threshold inverted" "_000418_ carries reg_write_data\[0\] inverted"; do \
	  grep -q "FAIL $$expected" $(ECO_DIR)/taps/case.log || { echo "eco-taps missed: $$expected"; exit 1; }; done
	@$(CAUGHT) 'FAIL' $(ECO_DIR)/taps/case.log
	@echo "eco-taps fails on tests/cases/eco_taps_wrong.txt, as it must"

# Mutants of the new decode, edge detect and set-over-clear rule must each fail the bench
.PHONY: eco-mutants eco-mutants-case
eco-mutants: $(ECO_SRC)/design.json
	python3 eco/mutants.py $(ECO_DIR)/mutants

# The same check must fail on a mutant that changes nothing at the ports
eco-mutants-case: $(ECO_SRC)/design.json
	@if python3 eco/mutants.py $(ECO_DIR)/mutants_case --extra tests/cases/eco_mutant_equivalent.txt \
	  --only set_over_clear_rewritten > $(ECO_DIR)/mutants_case.log 2>&1; then \
	  echo "eco-mutants passed an equivalent mutant"; exit 1; fi
	@grep -q 'set_over_clear_rewritten: SURVIVED' $(ECO_DIR)/mutants_case.log || { tail -5 $(ECO_DIR)/mutants_case.log; exit 1; }
	@grep 'SURVIVED' $(ECO_DIR)/mutants_case.log | head -1
	@echo "eco-mutants fails on tests/cases/eco_mutant_equivalent.txt, as it must"

# The four-state reset check on the patched RTL
.PHONY: eco-xcheck
eco-xcheck: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(ECO_DIR)/xcheck \
	  XCHECK_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$<"))["files"]))')"
