# Spare cells on the routed release 1.1 block

SPARES_DIR ?= $(BUILD)/spares
SPARES_ENV  = FLOW_BUILD=$(SPARES_DIR) FLOW_THREADS=$(FLOW_THREADS) SPARES_BASE=$(ECO_DIR)/final.odb
RELEASE_1_1_GDS_MD5 := b091f7dae9b94df8cb698d7dc558e91a

.PHONY: spares spares-gds spares-windows spares-table spares-table-check eco-gds-check eco-gds-check-case

# The spare stage on the ECO's routed database
$(eval $(call stamp_rule,$(SPARES_DIR)/spares.hash,flow/spares.tcl $(FLOW_COMMON) $(ECO_DIR)/final.odb))
$(SPARES_DIR)/final.odb: $(SPARES_DIR)/spares.hash
	@mkdir -p $(SPARES_DIR)/logs $(SPARES_DIR)/reports
	@cp $(FLOW_DIR)/reports/floorplan.rpt $(SPARES_DIR)/reports/floorplan.rpt
	@start=$$(date +%s); $(SPARES_ENV) $(LAYOUT_RUN) flow/spares.tcl > $(SPARES_DIR)/logs/spares.log 2>&1 || { tail -20 $(SPARES_DIR)/logs/spares.log; exit 1; }; \
	  grep -h '^spares: ' $(SPARES_DIR)/logs/spares.log | grep -v 'spares: cluster [0-9]* farthest'; \
	  echo "spares: stage took $$(( $$(date +%s) - start )) s" | tee -a $(SPARES_DIR)/logs/spares.log
spares: $(SPARES_DIR)/final.odb

$(SPARES_DIR)/final.gds: $(SPARES_DIR)/final.odb flow/merge_gds.py
	$(GDS_RUN) flow/merge_gds.py $(SPARES_DIR)/final.def $@ > $(SPARES_DIR)/logs/gds.log 2>&1 || { tail -20 $(SPARES_DIR)/logs/gds.log; exit 1; }
	@grep '^gds: ' $(SPARES_DIR)/logs/gds.log | tail -1
spares-gds: $(SPARES_DIR)/final.gds

# Changes against release 1.1 and the 10 um windows that hold them
$(SPARES_DIR)/reports/eco_windows.txt: $(SPARES_DIR)/final.odb $(ECO_DIR)/final.odb flow/eco_windows.py
	python3 flow/eco_windows.py $(ECO_DIR)/final.def $(SPARES_DIR)/final.def $@
spares-windows: $(SPARES_DIR)/reports/eco_windows.txt

# The committed cluster table is the stage's, with its generator named on the first line
SPARES_TABLE := doc/spare_cells.csv
spares-table: $(SPARES_DIR)/final.odb
	@{ echo "# Written by flow/spares.tcl (make spares-table) from the stage's reports/spare_cells.csv"; \
	  cat $(SPARES_DIR)/reports/spare_cells.csv; } > $(SPARES_TABLE)
	@echo "spares: $(SPARES_TABLE) holds $$(grep -c '^[0-9]' $(SPARES_TABLE)) cells"
spares-table-check: $(SPARES_DIR)/final.odb
	@sed 1d $(SPARES_TABLE) | cmp -s - $(SPARES_DIR)/reports/spare_cells.csv || \
	  { echo "spares: FAIL $(SPARES_TABLE) differs from the stage's table; run make spares-table"; exit 1; }
	@echo "spares: $(SPARES_TABLE) is the stage's table"

# Release 1.1's GDS must be rebuilt byte for byte
eco-gds-check: $(ECO_DIR)/final.gds
	@sum=$$(md5sum < $< | cut -d' ' -f1); echo "eco: GDS md5 $$sum, release 1.1 $(RELEASE_1_1_GDS_MD5)"; \
	  test "$$sum" = "$(RELEASE_1_1_GDS_MD5)" || { echo "eco: FAIL the rebuilt GDS differs from release 1.1's"; exit 1; }

# The same comparison must fail on a GDS with one byte changed
eco-gds-check-case: $(ECO_DIR)/final.gds
	@mkdir -p $(SPARES_DIR)/case
	@cp $< $(SPARES_DIR)/case/final.gds && printf '\001' | dd of=$(SPARES_DIR)/case/final.gds bs=1 seek=4096 conv=notrunc status=none
	@if $(MAKE) --no-print-directory eco-gds-check ECO_DIR=$(SPARES_DIR)/case -o $(SPARES_DIR)/case/final.gds > $(SPARES_DIR)/case/eco_gds.log 2>&1; then \
	  echo "eco-gds-check passed a changed GDS"; exit 1; fi
	@$(CAUGHT) 'FAIL' $(SPARES_DIR)/case/eco_gds.log
	@echo "eco-gds-check fails on a GDS with one byte changed, as it must"

# Every row site of the spare layout must lie within 15 um of a spare cluster
.PHONY: spares-distance spares-distance-case
spares-distance: $(SPARES_DIR)/final.odb
	python3 flow/spare_distance.py $(SPARES_DIR)/final.def

# The reach check must fail on a copy of the spare layout with one cluster taken out.
# Cluster 18, at (78.9, 2.7) um by the south edge, is taken out by default. It is the only cluster
# within 15 um of some 5,400 sites there, which are then up to 20.4 um from another. Not every
# cluster would serve: some could be taken out with every site still within 15 um.
SPARE_CASE_CLUSTER ?= 18
spares-distance-case: $(SPARES_DIR)/final.odb
	@mkdir -p $(SPARES_DIR)/case
	@python3 tests/cases/spare_drop_cluster.py $(SPARES_DIR)/final.def $(SPARES_DIR)/case/final.def $(SPARE_CASE_CLUSTER) \
	  > $(SPARES_DIR)/case/drop.log 2>&1 || { cat $(SPARES_DIR)/case/drop.log; exit 1; }
	@if python3 flow/spare_distance.py $(SPARES_DIR)/case/final.def > $(SPARES_DIR)/case/distance.log 2>&1; then \
	  echo "spares-distance passed a DEF without cluster $(SPARE_CASE_CLUSTER)"; exit 1; fi
	@grep -q '^spares: FAIL largest site-to-cluster distance' $(SPARES_DIR)/case/distance.log || \
	  { tail -5 $(SPARES_DIR)/case/distance.log; echo "spares-distance failed for another reason"; exit 1; }
	@$(CAUGHT) 'FAIL' $(SPARES_DIR)/case/distance.log
	@echo "spares-distance fails on a DEF without cluster $(SPARE_CASE_CLUSTER), as it must"

# The LEF must be the previous release's byte for byte, and the timing views must keep its arcs.
# The previous release's views are written from its own layout and its own sign-off extraction:
# release 1.2's by default, or release 1.1's with PREVIOUS_DIR=$(ECO_DIR), PREVIOUS_RC_DIR=$(ECO_RC_DIR).
ECO_RC_DIR := $(BUILD)/signoff/wsched_eco1-rc
.PHONY: views-compare views-compare-case
$(ECO_RC_DIR)/parasitics/SS.spef: $(ECO_DIR)/final.gds
	$(PINNED) $(SIGNOFF) run signoff/wsched_eco1.toml --only parasitics --out $(ECO_RC_DIR) -j $(FLOW_THREADS) \
	  > $(BUILD)/signoff/wsched_eco1-rc.log 2>&1 || { tail -5 $(BUILD)/signoff/wsched_eco1-rc.log; exit 1; }
	@grep 'parasitics' $(BUILD)/signoff/wsched_eco1-rc.log
SPARES_RC_DIR := $(BUILD)/signoff/wsched_spares-rc
$(SPARES_RC_DIR)/parasitics/SS.spef: $(SPARES_DIR)/final.gds
	$(PINNED) $(SIGNOFF) run signoff/wsched_spares.toml --only parasitics --out $(SPARES_RC_DIR) -j $(FLOW_THREADS) \
	  > $(BUILD)/signoff/wsched_spares-rc.log 2>&1 || { tail -5 $(BUILD)/signoff/wsched_spares-rc.log; exit 1; }
	@grep 'parasitics' $(BUILD)/signoff/wsched_spares-rc.log
PREVIOUS_DIR    ?= $(SPARES_DIR)
PREVIOUS_RC_DIR ?= $(SPARES_RC_DIR)
views-compare: handoff $(PREVIOUS_RC_DIR)/parasitics/SS.spef
	$(MAKE) --no-print-directory handoff LAYOUT_DIR=$(PREVIOUS_DIR) VIEW_RC_DIR=$(PREVIOUS_RC_DIR)/parasitics
	python3 flow/compare_views.py $(PREVIOUS_DIR)/handoff $(VIEW_DIR)

# The same comparison must fail on views with a moved pin and a dropped arc
views-compare-case: views-compare
	@rm -rf $(LAYOUT_DIR)/views_case && mkdir -p $(LAYOUT_DIR)/views_case
	@python3 tests/cases/handoff_bad_views.py $(VIEW_DIR) $(LAYOUT_DIR)/views_case
	@if python3 flow/compare_views.py $(PREVIOUS_DIR)/handoff $(LAYOUT_DIR)/views_case > $(LAYOUT_DIR)/views_case/compare.log 2>&1; then \
	  echo "views-compare passed damaged views"; exit 1; fi
	@for expected in "wsched.lef differs from" "wsched_slow.lib differs from .* in its pins or arcs: 2 missing"; do \
	  grep -q "FAIL .*$$expected" $(LAYOUT_DIR)/views_case/compare.log || { echo "views-compare missed: $$expected"; exit 1; }; done
	@$(CAUGHT) 'FAIL' $(LAYOUT_DIR)/views_case/compare.log
	@echo "views-compare fails on tests/cases/handoff_bad_views.py, as it must"
