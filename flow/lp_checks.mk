# Checks of the lower-power level

# The final-floorplan check in the 950 MHz grade's form, which holds core and die to release 1.3's
LP_CHECK_ENV = $(LP_ENV) CHECK_GRADE=fast

.PHONY: lp-check-floorplan lp-check-floorplan-case lp-check-final lp-check-final-case lp-check-final-scan-case \
  lp-scan-sim lp-scan-sim-case lp-clocks lp-clock-case lp-bumps-current lp-gate-paths lp-checks

# Floorplan and scan targets of the placed level
lp-check-floorplan: $(LP_DIR)/place.odb
	@mkdir -p $(LP_DIR)/logs
	$(LP_CHECK_ENV) CHECK_STAGE=place $(LP_LAYOUT_RUN) flow/check_floorplan.tcl > $(LP_DIR)/logs/check_floorplan.log 2>&1 \
	  || { grep 'FAIL' $(LP_DIR)/logs/check_floorplan.log; exit 1; }
	@grep "release 1.3's\|starting utilization\|SLVT\|chains hold\|every target" $(LP_DIR)/logs/check_floorplan.log

# The same check must fail on a damaged copy
lp-check-floorplan-case: $(LP_DIR)/place.odb
	@mkdir -p $(LP_DIR)/logs
	@if $(LP_CHECK_ENV) CHECK_STAGE=place CHECK_CASE=tests/cases/floorplan_bad_sensor.tcl $(LP_LAYOUT_RUN) flow/check_floorplan.tcl \
	  > $(LP_DIR)/logs/check_floorplan_case.log 2>&1; then echo "check-floorplan passed a bad floorplan"; exit 1; fi
	@grep -q 'FAIL  sensor centre at' $(LP_DIR)/logs/check_floorplan_case.log
	@$(CAUGHT) 'FAIL' $(LP_DIR)/logs/check_floorplan_case.log
	@echo "check-floorplan fails on tests/cases/floorplan_bad_sensor.tcl in the level's form, as it must"

# Outline, utilization, SLVT share, macros and chains of the routed level
lp-check-final:
	$(MAKE) --no-print-directory check-final $(LP_AS_LAYOUT) $(LP_SHARED)
	@grep "is release 1.3's" $(LP_DIR)/logs/check_final.log

# The level's form must fail on a die and a core off release 1.3's sizes
lp-check-final-case: $(LP_DIR)/final.odb
	@mkdir -p $(LP_DIR)/logs
	@if $(LP_CHECK_ENV) CHECK_STAGE=final CHECK_CASE=tests/cases/final_bad_outline.tcl $(LP_LAYOUT_RUN) flow/check_floorplan.tcl \
	  > $(LP_DIR)/logs/check_final_outline_case.log 2>&1; then echo "check-final passed a level off release 1.3's sizes"; exit 1; fi
	@for expected in "core 202.500 x 134.730 um is release 1.3's" "die 208.983 x 139.322 um is release 1.3's"; do \
	  grep -q "FAIL  $$expected" $(LP_DIR)/logs/check_final_outline_case.log || { echo "check-final missed: $$expected"; exit 1; }; done
	@$(CAUGHT) 'FAIL' $(LP_DIR)/logs/check_final_outline_case.log
	@echo "check-final fails on tests/cases/final_bad_outline.tcl in the level's form, as it must"

lp-check-final-scan-case:
	$(MAKE) --no-print-directory check-final-scan-case $(LP_AS_LAYOUT) $(LP_SHARED)

# Shift simulation of the level's chains, and its bad case
lp-scan-sim:
	$(MAKE) --no-print-directory scan-sim $(LP_AS_LAYOUT) $(LP_SHARED)

lp-scan-sim-case:
	$(MAKE) --no-print-directory scan-sim-case $(LP_AS_LAYOUT) $(LP_SHARED)

# Insertion delay and skew over every sink, the gated macro pins among them, and the bad case
lp-clocks:
	$(MAKE) --no-print-directory clocks $(LP_AS_LAYOUT) $(LP_SHARED)

lp-clock-case:
	$(MAKE) --no-print-directory clock-case $(LP_AS_LAYOUT) $(LP_SHARED)

# Feed points of the level's straps against the shared configuration
lp-bumps-current:
	$(MAKE) --no-print-directory bumps-current $(LP_AS_LAYOUT) $(LP_SHARED)

# Worst slacks at SS, TT and FF, and the worst clock gate enable paths by class with context B's
# read into the stage-3 candidates, of a stage's database, one corner a session
# The routed layout is timed with its own extraction, or a sign-off run's given in LP_PATHS_SPEF;
# earlier stages with estimated wires.
LP_PATHS_SPEF ?= $(LP_DIR)/final.spef
lp-paths-%: $(LP_DIR)/%.odb flow/lp/gate_paths.tcl
	@mkdir -p $(LP_DIR)/paths
	@spef=$(if $(filter final,$*),$(LP_PATHS_SPEF)); \
	  if [ $* = final ] && [ ! -s "$$spef" ]; then echo "paths: FAIL $$spef is missing"; exit 1; fi; \
	  for corner in slow typical fast; do \
	  $(LP_ENV) PATHS_CORNER=$$corner PATHS_DB=$(LP_DIR)/$*.odb PATHS_SPEF=$$spef \
	    PATHS_REPORT=$(LP_DIR)/paths/gates_$*_$$corner.txt $(LP_LAYOUT_RUN) flow/lp/gate_paths.tcl > $(LP_DIR)/paths/gates_$*_$$corner.log 2>&1 \
	    || { grep 'FAIL\|Error' $(LP_DIR)/paths/gates_$*_$$corner.log; tail -5 $(LP_DIR)/paths/gates_$*_$$corner.log; exit 1; }; \
	  grep '^paths: ' $(LP_DIR)/paths/gates_$*_$$corner.log | grep -v wrote | sed "s/^paths: /paths: $* /"; done

lp-gate-paths: lp-paths-final

lp-checks: lp-check-final lp-check-final-case lp-check-final-scan-case lp-scan-sim lp-scan-sim-case lp-clocks lp-clock-case \
  lp-spares-checks lp-gate-paths

# Spare clusters of the level, written by its route_start hook
LP_SPARES_TABLE ?= doc/spare_cells_lp.csv
LP_SPARES_CASE   = $(LP_DIR)/spares_case

.PHONY: lp-spares-checks lp-spares-table lp-spares-table-check lp-spares-table-check-case \
  lp-spares-distance lp-spares-distance-case lp-spares-final

# The committed cluster table is the stage's, with its generator named on the first line
lp-spares-table: $(LP_DIR)/final.odb
	@{ echo "# Written by flow/fast/route_start.tcl through flow/lp/route_start.tcl (make lp-spares-table) from the level's reports/spare_cells.csv"; \
	  cat $(LP_DIR)/reports/spare_cells.csv; } > $(LP_SPARES_TABLE)
	@echo "lp: $(LP_SPARES_TABLE) holds $$(grep -c '^[0-9]' $(LP_SPARES_TABLE)) cells"
lp-spares-table-check: $(LP_DIR)/final.odb
	@test -s $(LP_DIR)/reports/spare_cells.csv || { echo "lp: FAIL the stage wrote no reports/spare_cells.csv"; exit 1; }
	@test -s $(LP_SPARES_TABLE) || { echo "lp: FAIL $(LP_SPARES_TABLE) is missing; run make lp-spares-table"; exit 1; }
	@sed 1d $(LP_SPARES_TABLE) | cmp -s - $(LP_DIR)/reports/spare_cells.csv || \
	  { echo "lp: FAIL $(LP_SPARES_TABLE) differs from the stage's table; run make lp-spares-table"; exit 1; }
	@echo "lp: $(LP_SPARES_TABLE) is the stage's table, $$(grep -c '^[0-9]' $(LP_SPARES_TABLE)) cells"

# The same comparison must fail on a copy of the table with one cell moved by a site
lp-spares-table-check-case: $(LP_DIR)/final.odb
	@mkdir -p $(LP_SPARES_CASE)
	@awk -F, -v OFS=, 'NR == 3 { $$4 = sprintf("%.3f", $$4 + 0.054) } { print }' $(LP_SPARES_TABLE) > $(LP_SPARES_CASE)/spare_cells.csv
	@if $(MAKE) --no-print-directory lp-spares-table-check $(LP_SHARED) LP_SPARES_TABLE=$(LP_SPARES_CASE)/spare_cells.csv \
	  > $(LP_SPARES_CASE)/table_check.log 2>&1; then echo "lp-spares-table-check passed a table with a moved cell"; exit 1; fi
	@grep -q 'FAIL .*differs from the stage' $(LP_SPARES_CASE)/table_check.log || \
	  { tail -3 $(LP_SPARES_CASE)/table_check.log; echo "lp-spares-table-check failed for another reason"; exit 1; }
	@$(CAUGHT) 'FAIL' $(LP_SPARES_CASE)/table_check.log
	@echo "lp-spares-table-check fails on a table with one cell moved by a site, as it must"

# Every row site of the level must lie within 15 um of a spare cluster, with 88 clusters as in release 1.2
LP_SPARE_CLUSTERS := 88
lp-spares-distance: $(LP_DIR)/final.odb
	python3 flow/spare_distance.py $(LP_DIR)/final.def
	@clusters=$$(sed 1d $(LP_DIR)/reports/spare_cells.csv | cut -d, -f1 | sort -u | wc -l); \
	  test "$$clusters" = $(LP_SPARE_CLUSTERS) || { echo "lp: FAIL $$clusters spare clusters, not $(LP_SPARE_CLUSTERS)"; exit 1; }; \
	  echo "lp: $$clusters spare clusters"

# The reach check must fail on a copy of the level's layout with one cluster taken out
# The cluster is the first one placed at the farthest sample, in a corner of the rows, whose
# neighbours then leave some sites more than 15 um away. Not every cluster would serve.
LP_SPARE_CASE_CLUSTER ?= 8
lp-spares-distance-case: $(LP_DIR)/final.odb
	@mkdir -p $(LP_SPARES_CASE)
	@python3 tests/cases/spare_drop_cluster.py $(LP_DIR)/final.def $(LP_SPARES_CASE)/final.def $(LP_SPARE_CASE_CLUSTER) \
	  > $(LP_SPARES_CASE)/drop.log 2>&1 || { cat $(LP_SPARES_CASE)/drop.log; exit 1; }
	@if python3 flow/spare_distance.py $(LP_SPARES_CASE)/final.def > $(LP_SPARES_CASE)/distance.log 2>&1; then \
	  echo "lp-spares-distance passed a DEF without cluster $(LP_SPARE_CASE_CLUSTER)"; exit 1; fi
	@grep -q '^spares: FAIL largest site-to-cluster distance' $(LP_SPARES_CASE)/distance.log || \
	  { tail -5 $(LP_SPARES_CASE)/distance.log; echo "lp-spares-distance failed for another reason"; exit 1; }
	@$(CAUGHT) 'FAIL' $(LP_SPARES_CASE)/distance.log
	@echo "lp-spares-distance fails on a DEF without cluster $(LP_SPARE_CASE_CLUSTER), as it must"

# The final-floorplan check of the level, which must leave every spare flop out of the scan rules
lp-spares-final: $(LP_DIR)/final.odb
	$(MAKE) --no-print-directory check-final check-final-spare $(LP_AS_LAYOUT) $(LP_SHARED)

lp-spares-checks: lp-spares-table-check lp-spares-table-check-case lp-spares-distance lp-spares-distance-case lp-spares-final

# The rebuilt level must repeat release 1.5's GDS byte for byte
RELEASE_1_5_GDS_MD5 := 11340e27507330bf15d3906ad3278875
.PHONY: lp-gds-check lp-gds-check-case
lp-gds-check: $(LP_DIR)/final.gds
	@sum=$$(md5sum < $< | cut -d' ' -f1); echo "lp: GDS md5 $$sum, release 1.5 $(RELEASE_1_5_GDS_MD5)"; \
	  test "$$sum" = "$(RELEASE_1_5_GDS_MD5)" || { echo "lp: FAIL the rebuilt GDS differs from release 1.5's"; exit 1; }

# The same comparison must fail on a GDS with one byte changed
lp-gds-check-case: $(LP_DIR)/final.gds
	@mkdir -p $(LP_DIR)/case15
	@cp $< $(LP_DIR)/case15/final.gds && printf '\001' | dd of=$(LP_DIR)/case15/final.gds bs=1 seek=4096 conv=notrunc status=none
	@if $(MAKE) --no-print-directory lp-gds-check LP_DIR=$(LP_DIR)/case15 -o $(LP_DIR)/case15/final.gds $(LP_SHARED) > $(LP_DIR)/case15/lp_gds.log 2>&1; then \
	  echo "lp-gds-check passed a changed GDS"; exit 1; fi
	@$(CAUGHT) 'FAIL' $(LP_DIR)/case15/lp_gds.log
	@echo "lp-gds-check fails on a GDS with one byte changed, as it must"
