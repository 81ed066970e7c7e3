# Change request 2 in metal only, on the routed release 1.2 block

ECO2_DIR   := $(BUILD)/eco2
ECO2_SRC   := $(ECO2_DIR)/src
ECO2_PATCH := eco/eco2.patch
ECO2_EDITS := eco/edits2.tcl
ECO2_ENV    = FLOW_BUILD=$(ECO2_DIR) FLOW_THREADS=$(FLOW_THREADS) ECO2_BASE=$(SPARES_DIR)/final.odb ECO2_EDITS=$(ECO2_EDITS)
RELEASE_1_2_GDS_MD5 := e273001a44a142b3122bf8c258571aa3

.PHONY: eco2-src eco2-synth eco2 eco2-gds eco2-windows used-spares-table used-spares-table-check \
  spares-gds-check spares-gds-check-case

# Patched copy of the sources, with both change requests
$(eval $(call stamp_rule,$(ECO2_DIR)/src.hash,$(ECO_PATCH) $(ECO2_PATCH) $(ECO_COPIED) flow/copy_patch.py))
$(ECO2_SRC)/design.json: $(ECO2_DIR)/src.hash
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(ECO2_SRC)
	$(call ECO_PATCH_RUN,$(ECO_PATCH),$(ECO2_SRC))
	$(call ECO_PATCH_RUN,$(ECO2_PATCH),$(ECO2_SRC))
	@python3 -c 'import json, sys; path = sys.argv[1] + "/design.json"; design = json.load(open(path)); \
	  moved = lambda name: sys.argv[1] + "/" + name; \
	  design["files"] = [moved(name) for name in design["files"]]; \
	  design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]; \
	  design["spec"] = moved(design["spec"]); design["model"] = moved(design["model"]); \
	  json.dump(design, open(path, "w"), indent=2)' $(ECO2_SRC)
	@echo "eco2: patched copy in $(ECO2_SRC)"
eco2-src: $(ECO2_SRC)/design.json

# Resynthesis of both patches, the reference of the equivalence check
$(ECO2_DIR)/synth/files.f: $(ECO2_SRC)/design.json
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("$<"))["files"]))' > $@
$(eval $(call stamp_list_rule,$(ECO2_DIR)/synth.hash,$(ECO2_DIR)/synth/files.f,tools/synth.tcl $(SDC_FILES) $(SENSOR_VIEWS)))
$(ECO2_DIR)/synth/wsched.v: $(ECO2_DIR)/synth.hash
	@rm -rf $(ECO2_DIR)/synth/stages
	$(SYNTH_RUN) $(ECO2_DIR)/synth $(ECO2_DIR)/synth/files.f > $(ECO2_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO2_DIR)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO2_DIR)/synth/synth.log
eco2-synth: $(ECO2_DIR)/synth/wsched.v

# The metal-only stage on release 1.2's routed database
$(eval $(call stamp_rule,$(ECO2_DIR)/eco2.hash,flow/eco2.tcl $(ECO2_EDITS) $(FLOW_COMMON) $(SPARES_DIR)/final.odb))
$(ECO2_DIR)/final.odb: $(ECO2_DIR)/eco2.hash
	@mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	@cp $(FLOW_DIR)/reports/floorplan.rpt $(ECO2_DIR)/reports/floorplan.rpt
	@start=$$(date +%s); $(ECO2_ENV) $(LAYOUT_RUN) flow/eco2.tcl > $(ECO2_DIR)/logs/eco2.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/eco2.log; exit 1; }; \
	  grep -h '^eco2: ' $(ECO2_DIR)/logs/eco2.log | grep -v 'eco2: pin access'; \
	  echo "eco2: stage took $$(( $$(date +%s) - start )) s" | tee -a $(ECO2_DIR)/logs/eco2.log
eco2: $(ECO2_DIR)/final.odb

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.odb flow/merge_gds.py
	$(GDS_RUN) flow/merge_gds.py $(ECO2_DIR)/final.def $@ > $(ECO2_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/gds.log; exit 1; }
	@grep '^gds: ' $(ECO2_DIR)/logs/gds.log | tail -1
eco2-gds: $(ECO2_DIR)/final.gds

# Changes against release 1.2 and the 10 um windows that hold them
$(ECO2_DIR)/reports/eco_windows.txt: $(ECO2_DIR)/final.odb $(SPARES_DIR)/final.odb flow/eco_windows.py
	python3 flow/eco_windows.py $(SPARES_DIR)/final.def $(ECO2_DIR)/final.def $@
eco2-windows: $(ECO2_DIR)/reports/eco_windows.txt

# The committed table of used spares is the stage's, with its generator named on the first line
USED_SPARES_TABLE := doc/used_spares.csv
used-spares-table: $(ECO2_DIR)/final.odb
	@{ echo "# Written by flow/eco2.tcl (make used-spares-table) from the stage's reports/used_spares.csv"; \
	  cat $(ECO2_DIR)/reports/used_spares.csv; } > $(USED_SPARES_TABLE)
	@echo "eco2: $(USED_SPARES_TABLE) holds $$(grep -c '^[0-9]' $(USED_SPARES_TABLE)) cells"
used-spares-table-check: $(ECO2_DIR)/final.odb
	@sed 1d $(USED_SPARES_TABLE) | cmp -s - $(ECO2_DIR)/reports/used_spares.csv || \
	  { echo "eco2: FAIL $(USED_SPARES_TABLE) differs from the stage's table; run make used-spares-table"; exit 1; }
	@echo "eco2: $(USED_SPARES_TABLE) is the stage's table"

# Release 1.2's GDS must be rebuilt byte for byte
spares-gds-check: $(SPARES_DIR)/final.gds
	@sum=$$(md5sum < $< | cut -d' ' -f1); echo "spares: GDS md5 $$sum, release 1.2 $(RELEASE_1_2_GDS_MD5)"; \
	  test "$$sum" = "$(RELEASE_1_2_GDS_MD5)" || { echo "spares: FAIL the rebuilt GDS differs from release 1.2's"; exit 1; }

# The same comparison must fail on a GDS with one byte changed
spares-gds-check-case: $(SPARES_DIR)/final.gds
	@mkdir -p $(ECO2_DIR)/case
	@cp $< $(ECO2_DIR)/case/final.gds && printf '\001' | dd of=$(ECO2_DIR)/case/final.gds bs=1 seek=4096 conv=notrunc status=none
	@if $(MAKE) --no-print-directory spares-gds-check SPARES_DIR=$(ECO2_DIR)/case -o $(ECO2_DIR)/case/final.gds > $(ECO2_DIR)/case/spares_gds.log 2>&1; then \
	  echo "spares-gds-check passed a changed GDS"; exit 1; fi
	@$(CAUGHT) 'FAIL' $(ECO2_DIR)/case/spares_gds.log
	@echo "spares-gds-check fails on a GDS with one byte changed, as it must"

# Paths through the nets that the change taps, from release 1.2's sign-off extraction, before the edit
# The extraction is release 1.2's own, from a partial sign-off run (flow/spares.mk).
ECO2_PATH_NETS := _009192_ net9228 _014248_ _032820_ _033059_ _032794_ _032653_ _025210_ _010315_ _013189_ net4458 net3722 _000512_
.PHONY: eco2-paths
eco2-paths: $(SPARES_RC_DIR)/parasitics/SS.spef
	@mkdir -p $(ECO2_DIR)/paths
	@for run in slow:SS fast:FF; do corner=$${run%%:*}; rc=$${run##*:}; \
	  FLOW_BUILD=$(ECO2_DIR)/paths FLOW_THREADS=$(FLOW_THREADS) PATHS_CORNER=$$corner PATHS_DB=$(SPARES_DIR)/final.odb \
	    PATHS_MODE=func PATHS_SPEF=$(SPARES_RC_DIR)/parasitics/$$rc.spef PATHS_NETS="$(ECO2_PATH_NETS)" \
	    PATHS_REPORT=$(ECO2_DIR)/paths/paths_$$corner.txt $(LAYOUT_RUN) flow/eco2_paths.tcl > $(ECO2_DIR)/paths/paths_$$corner.log 2>&1 \
	    || { tail -5 $(ECO2_DIR)/paths/paths_$$corner.log; exit 1; }; \
	  grep '^paths: ' $(ECO2_DIR)/paths/paths_$$corner.log; done
	@python3 flow/eco2_paths.py $(ECO2_DIR)/paths/paths_slow.txt $(ECO2_DIR)/paths/paths_fast.txt

# The nets that the edits tap must carry their signals in release 1.2's netlist
.PHONY: eco2-taps eco2-taps-case
$(ECO2_DIR)/taps/base.v: $(SPARES_DIR)/final.odb flow/equivalence_netlist.tcl
	@mkdir -p $(@D)
	FLOW_BUILD=$(SPARES_DIR) FLOW_THREADS=$(FLOW_THREADS) CHECK_STAGE=final EQUIVALENCE_NETLIST=$@ $(LAYOUT_RUN) flow/equivalence_netlist.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
eco2-taps: $(ECO2_DIR)/taps/base.v
	python3 eco/taps.py $< eco/taps2.txt

# The same check must fail on a table with two taps wrong
eco2-taps-case: $(ECO2_DIR)/taps/base.v
	@if python3 eco/taps.py $< tests/cases/eco2_taps_wrong.txt > $(ECO2_DIR)/taps/case.log 2>&1; then \
	  echo "eco2-taps passed a wrong tap table"; exit 1; fi
	@for expected in "net3722 carries enable of u_ring.u_cdc.reg_write_data\[16\] with u_ring.request_data\[16\] inverted" "_032653_ carries THROTTLE write"; do \
	  grep -q "FAIL $$expected" $(ECO2_DIR)/taps/case.log || { echo "eco2-taps missed: $$expected"; exit 1; }; done
	@$(CAUGHT) 'FAIL' $(ECO2_DIR)/taps/case.log
	@echo "eco2-taps fails on tests/cases/eco2_taps_wrong.txt, as it must"

# Mutants of the alarm-stop disable must each fail the bench
.PHONY: eco2-mutants eco2-mutants-case
eco2-mutants: $(ECO2_SRC)/design.json
	python3 eco/mutants.py $(ECO2_DIR)/mutants --list eco/mutants2.txt --design $(ECO2_SRC)/design.json

# The same check must fail on a mutant that changes nothing at the ports
eco2-mutants-case: $(ECO2_SRC)/design.json
	@if python3 eco/mutants.py $(ECO2_DIR)/mutants_case --list tests/cases/eco2_mutant_equivalent.txt \
	  --design $(ECO2_SRC)/design.json > $(ECO2_DIR)/mutants_case.log 2>&1; then \
	  echo "eco2-mutants passed an equivalent mutant"; exit 1; fi
	@grep -q 'SURVIVED' $(ECO2_DIR)/mutants_case.log || { tail -5 $(ECO2_DIR)/mutants_case.log; exit 1; }
	@grep 'SURVIVED' $(ECO2_DIR)/mutants_case.log | head -1
	@echo "eco2-mutants fails on tests/cases/eco2_mutant_equivalent.txt, as it must"

# The four-state reset check on the RTL of both patches
.PHONY: eco2-xcheck
eco2-xcheck: $(ECO2_SRC)/design.json
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(ECO2_DIR)/xcheck \
	  XCHECK_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$<"))["files"]))')"

# The unused spares must still reach every row site
.PHONY: spares-distance-unused
spares-distance-unused: $(ECO2_DIR)/final.odb
	python3 flow/spare_distance.py $(ECO2_DIR)/final.def --used $(ECO2_DIR)/reports/used_spares.csv

# Release 1.3's GDS must be rebuilt byte for byte, now that the 950 MHz grade shares the scripts
RELEASE_1_3_GDS_MD5 := caa095a5d3e8f032ce878adb8f741af4
.PHONY: eco2-gds-check eco2-gds-check-case
eco2-gds-check: $(ECO2_DIR)/final.gds
	@sum=$$(md5sum < $< | cut -d' ' -f1); echo "eco2: GDS md5 $$sum, release 1.3 $(RELEASE_1_3_GDS_MD5)"; \
	  test "$$sum" = "$(RELEASE_1_3_GDS_MD5)" || { echo "eco2: FAIL the rebuilt GDS differs from release 1.3's"; exit 1; }

# The same comparison must fail on a GDS with one byte changed
eco2-gds-check-case: $(ECO2_DIR)/final.gds
	@mkdir -p $(ECO2_DIR)/case13
	@cp $< $(ECO2_DIR)/case13/final.gds && printf '\001' | dd of=$(ECO2_DIR)/case13/final.gds bs=1 seek=4096 conv=notrunc status=none
	@if $(MAKE) --no-print-directory eco2-gds-check ECO2_DIR=$(ECO2_DIR)/case13 -o $(ECO2_DIR)/case13/final.gds > $(ECO2_DIR)/case13/eco2_gds.log 2>&1; then \
	  echo "eco2-gds-check passed a changed GDS"; exit 1; fi
	@$(CAUGHT) 'FAIL' $(ECO2_DIR)/case13/eco2_gds.log
	@echo "eco2-gds-check fails on a GDS with one byte changed, as it must"
