# Checks of the compact level

# The final-floorplan check in the level's form, which holds the die to its area ceiling
COMPACT_CHECK_ENV = $(COMPACT_ENV) CHECK_GRADE=compact

.PHONY: compact-check-floorplan compact-check-floorplan-case compact-check-final compact-check-final-case \
  compact-check-final-scan-case compact-scan-sim compact-scan-sim-case compact-clocks compact-clock-case \
  compact-bumps compact-bumps-current compact-bumps-case compact-gate-paths compact-checks

# Floorplan and scan targets of the placed level
compact-check-floorplan: $(COMPACT_DIR)/place.odb
	@mkdir -p $(COMPACT_DIR)/logs
	$(COMPACT_CHECK_ENV) CHECK_STAGE=place $(COMPACT_LAYOUT_RUN) flow/check_floorplan.tcl > $(COMPACT_DIR)/logs/check_floorplan.log 2>&1 \
	  || { grep 'FAIL' $(COMPACT_DIR)/logs/check_floorplan.log; exit 1; }
	@grep "3:2\|die area\|info  core\|utilization\|SLVT\|chains hold\|every target" $(COMPACT_DIR)/logs/check_floorplan.log

# The same check must fail on a damaged copy
compact-check-floorplan-case: $(COMPACT_DIR)/place.odb
	@mkdir -p $(COMPACT_DIR)/logs
	@if $(COMPACT_CHECK_ENV) CHECK_STAGE=place CHECK_CASE=tests/cases/floorplan_bad_sensor.tcl $(COMPACT_LAYOUT_RUN) flow/check_floorplan.tcl \
	  > $(COMPACT_DIR)/logs/check_floorplan_case.log 2>&1; then echo "check-floorplan passed a bad floorplan"; exit 1; fi
	@grep -q 'FAIL  sensor centre at' $(COMPACT_DIR)/logs/check_floorplan_case.log
	@$(CAUGHT) 'FAIL' $(COMPACT_DIR)/logs/check_floorplan_case.log
	@echo "check-floorplan fails on tests/cases/floorplan_bad_sensor.tcl in the level's form, as it must"

# Outline, area, utilization, SLVT share, macros and chains of the routed level
compact-check-final:
	$(MAKE) --no-print-directory check-final $(COMPACT_AS_LAYOUT) $(COMPACT_SHARED)
	@grep "die area\|info  core" $(COMPACT_DIR)/logs/check_final.log

# The level's form must fail on a die over the area ceiling and a core filled past 70%
compact-check-final-case: $(COMPACT_DIR)/final.odb
	@mkdir -p $(COMPACT_DIR)/logs
	@if $(COMPACT_CHECK_ENV) CHECK_STAGE=final CHECK_CASE=tests/cases/final_bad_compact.tcl $(COMPACT_LAYOUT_RUN) flow/check_floorplan.tcl \
	  > $(COMPACT_DIR)/logs/check_final_compact_case.log 2>&1; then echo "check-final passed a level over its area and utilization bounds"; exit 1; fi
	@for expected in "die area" "placed utilization"; do \
	  grep -q "FAIL  $$expected" $(COMPACT_DIR)/logs/check_final_compact_case.log || { echo "check-final missed: $$expected"; exit 1; }; done
	@$(CAUGHT) 'FAIL' $(COMPACT_DIR)/logs/check_final_compact_case.log
	@echo "check-final fails on tests/cases/final_bad_compact.tcl in the level's form, as it must"

compact-check-final-scan-case:
	$(MAKE) --no-print-directory check-final-scan-case $(COMPACT_AS_LAYOUT) $(COMPACT_SHARED)

# Shift simulation of the level's chains, and its bad case
compact-scan-sim:
	$(MAKE) --no-print-directory scan-sim $(COMPACT_AS_LAYOUT) $(COMPACT_SHARED)

compact-scan-sim-case:
	$(MAKE) --no-print-directory scan-sim-case $(COMPACT_AS_LAYOUT) $(COMPACT_SHARED)

# Insertion delay and skew over every sink, the gated macro pins among them, and the bad case
compact-clocks:
	$(MAKE) --no-print-directory clocks $(COMPACT_AS_LAYOUT) $(COMPACT_SHARED)

compact-clock-case:
	$(MAKE) --no-print-directory clock-case $(COMPACT_AS_LAYOUT) $(COMPACT_SHARED)

# Bump sites of the level
# The bump grid keeps release 1.5's pitch and rows, so the smaller die loses the fourth row of
# sites. Each entry is the net, the level's live sites and release 1.5's.
COMPACT_BUMP_SITES := VDD:8:11 VSS:8:11 VDDS:2:2
COMPACT_BUMP_TABLE := $(COMPACT_DIR)/reports/bump_sites.csv

compact-bumps:
	$(MAKE) --no-print-directory $(COMPACT_DIR)/reports/bump_sources.toml $(COMPACT_AS_LAYOUT) $(COMPACT_SHARED)
	@[ ! $(COMPACT_BUMP_TABLE) -ot $(COMPACT_DIR)/reports/bump_sources.toml ] || \
	  { echo "bumps: FAIL $(COMPACT_BUMP_TABLE) is older than the feed points beside it"; exit 1; }
	@head -1 $(COMPACT_BUMP_TABLE) 2>/dev/null | grep -qx 'net,x_um,y_um,tied_straps,points' || \
	  { echo "bumps: FAIL $(COMPACT_BUMP_TABLE) is missing or has no header line"; exit 1; }
	@awk -F, 'NR > 1 && !(NF == 5 && $$1 ~ /^(VDD|VSS|VDDS)$$/ && $$4 > 0 && $$5 > 0) { print "bumps: FAIL cannot read line " NR ": " $$0; bad = 1 } \
	  END { exit bad }' $(COMPACT_BUMP_TABLE)
	@status=0; for entry in $(COMPACT_BUMP_SITES); do \
	  net=$${entry%%:*}; expected=$$(echo $$entry | cut -d: -f2); release=$${entry##*:}; \
	  live=$$(awk -F, -v net=$$net 'NR > 1 && $$1 == net' $(COMPACT_BUMP_TABLE) | wc -l); \
	  printf 'bumps: %-4s %2d live sites, release 1.5 has %2d\n' $$net $$live $$release; \
	  [ "$$live" = "$$expected" ] || { echo "bumps: FAIL $$live live $$net sites, not $$expected"; status=1; }; done; \
	  exit $$status

# Feed points of the level's straps against its own configuration
compact-bumps-current:
	$(MAKE) --no-print-directory bumps-current $(COMPACT_AS_LAYOUT) $(COMPACT_SHARED) BUMPS_CONFIG=$(COMPACT_CONFIG)

# The bump table must stop on a site whose only strap lost its vias
# The case runs in a folder of its own with a link to the routed database, because the script
# writes its tables beside the database it reads, and the level's own must stay as they are.
COMPACT_BUMP_CASE = $(COMPACT_DIR)/bump_case
compact-bumps-case: $(COMPACT_DIR)/final.odb
	@rm -rf $(COMPACT_BUMP_CASE) && mkdir -p $(COMPACT_BUMP_CASE)
	@ln -s ../final.odb $(COMPACT_BUMP_CASE)/final.odb
	@before=$$(cat $(COMPACT_DIR)/reports/bump_sources.toml $(COMPACT_BUMP_TABLE) 2>/dev/null | sha256sum); \
	  if $(COMPACT_ENV) FLOW_BUILD=$(COMPACT_BUMP_CASE) BUMP_DIR=$(COMPACT_BUMP_CASE)/reports CHECK_STAGE=final \
	    CHECK_CASE=tests/cases/bump_untied_edge.tcl \
	    $(COMPACT_LAYOUT_RUN) flow/bump_sources.tcl > $(COMPACT_BUMP_CASE)/bump_sources.log 2>&1; then \
	    echo "bump_sources.tcl passed a site over an untied strap"; exit 1; fi; \
	  after=$$(cat $(COMPACT_DIR)/reports/bump_sources.toml $(COMPACT_BUMP_TABLE) 2>/dev/null | sha256sum); \
	  [ "$$before" = "$$after" ] || { echo "bumps: FAIL the case changed the level's own bump tables"; exit 1; }
	@grep -q 'no tied VDD strap under the site at (198.090' $(COMPACT_BUMP_CASE)/bump_sources.log || \
	  { tail -5 $(COMPACT_BUMP_CASE)/bump_sources.log; echo "bump_sources.tcl failed for another reason"; exit 1; }
	@grep '^case: \|no tied' $(COMPACT_BUMP_CASE)/bump_sources.log
	@echo "bump_sources.tcl fails on tests/cases/bump_untied_edge.tcl, as it must"

# Worst slacks at SS, TT and FF, and the worst clock gate enable paths by class, of a stage's database
# The routed layout is timed with its own extraction, or a sign-off run's given in
# COMPACT_PATHS_SPEF; earlier stages with estimated wires.
COMPACT_PATHS_SPEF ?= $(COMPACT_DIR)/final.spef
compact-paths-%: $(COMPACT_DIR)/%.odb flow/lp/gate_paths.tcl
	@mkdir -p $(COMPACT_DIR)/paths
	@spef=$(if $(filter final,$*),$(COMPACT_PATHS_SPEF)); \
	  if [ $* = final ] && [ ! -s "$$spef" ]; then echo "paths: FAIL $$spef is missing"; exit 1; fi; \
	  for corner in slow typical fast; do \
	  $(COMPACT_ENV) PATHS_CORNER=$$corner PATHS_DB=$(COMPACT_DIR)/$*.odb PATHS_SPEF=$$spef \
	    PATHS_REPORT=$(COMPACT_DIR)/paths/gates_$*_$$corner.txt $(COMPACT_LAYOUT_RUN) flow/lp/gate_paths.tcl \
	    > $(COMPACT_DIR)/paths/gates_$*_$$corner.log 2>&1 \
	    || { grep 'FAIL\|Error' $(COMPACT_DIR)/paths/gates_$*_$$corner.log; tail -5 $(COMPACT_DIR)/paths/gates_$*_$$corner.log; exit 1; }; \
	  grep '^paths: ' $(COMPACT_DIR)/paths/gates_$*_$$corner.log | grep -v wrote | sed "s/^paths: /paths: $* /"; done

compact-gate-paths: compact-paths-final

compact-checks: compact-check-floorplan compact-check-floorplan-case compact-check-final compact-check-final-case \
  compact-check-final-scan-case compact-scan-sim compact-scan-sim-case compact-clocks compact-clock-case \
  compact-bumps compact-bumps-current compact-bumps-case compact-spares-checks compact-gate-paths \
  compact-xcheck compact-xcheck-case

# Spare clusters of the level, written by its route_start hook
COMPACT_SPARES_TABLE ?= doc/spare_cells_compact.csv
COMPACT_SPARES_CASE   = $(COMPACT_DIR)/spares_case

.PHONY: compact-spares-checks compact-spares-table compact-spares-table-check compact-spares-table-check-case \
  compact-spares-distance compact-spares-distance-case compact-spares-final

# The committed cluster table is the stage's, with its generator named on the first line
compact-spares-table: $(COMPACT_DIR)/final.odb
	@{ echo "# Written by flow/fast/route_start.tcl through flow/compact/route_start.tcl (make compact-spares-table) from the level's reports/spare_cells.csv"; \
	  cat $(COMPACT_DIR)/reports/spare_cells.csv; } > $(COMPACT_SPARES_TABLE)
	@echo "compact: $(COMPACT_SPARES_TABLE) holds $$(grep -c '^[0-9]' $(COMPACT_SPARES_TABLE)) cells"
compact-spares-table-check: $(COMPACT_DIR)/final.odb
	@test -s $(COMPACT_DIR)/reports/spare_cells.csv || { echo "compact: FAIL the stage wrote no reports/spare_cells.csv"; exit 1; }
	@test -s $(COMPACT_SPARES_TABLE) || { echo "compact: FAIL $(COMPACT_SPARES_TABLE) is missing; run make compact-spares-table"; exit 1; }
	@sed 1d $(COMPACT_SPARES_TABLE) | cmp -s - $(COMPACT_DIR)/reports/spare_cells.csv || \
	  { echo "compact: FAIL $(COMPACT_SPARES_TABLE) differs from the stage's table; run make compact-spares-table"; exit 1; }
	@echo "compact: $(COMPACT_SPARES_TABLE) is the stage's table, $$(grep -c '^[0-9]' $(COMPACT_SPARES_TABLE)) cells"

# The same comparison must fail on a copy of the table with one cell moved by a site
compact-spares-table-check-case: $(COMPACT_DIR)/final.odb
	@mkdir -p $(COMPACT_SPARES_CASE)
	@awk -F, -v OFS=, 'NR == 3 { $$4 = sprintf("%.3f", $$4 + 0.054) } { print }' $(COMPACT_SPARES_TABLE) > $(COMPACT_SPARES_CASE)/spare_cells.csv
	@if $(MAKE) --no-print-directory compact-spares-table-check $(COMPACT_SHARED) COMPACT_SPARES_TABLE=$(COMPACT_SPARES_CASE)/spare_cells.csv \
	  > $(COMPACT_SPARES_CASE)/table_check.log 2>&1; then echo "compact-spares-table-check passed a table with a moved cell"; exit 1; fi
	@grep -q 'FAIL .*differs from the stage' $(COMPACT_SPARES_CASE)/table_check.log || \
	  { tail -3 $(COMPACT_SPARES_CASE)/table_check.log; echo "compact-spares-table-check failed for another reason"; exit 1; }
	@$(CAUGHT) 'FAIL' $(COMPACT_SPARES_CASE)/table_check.log
	@echo "compact-spares-table-check fails on a table with one cell moved by a site, as it must"

# Every row site of the level must lie within 15 um of a spare cluster, with as many clusters in
# the DEF and the table as the route_start hook placed
compact-spares-distance: $(COMPACT_DIR)/final.odb
	@mkdir -p $(COMPACT_DIR)/logs
	@$(COMPACT_PINNED) python3 flow/spare_distance.py $(COMPACT_DIR)/final.def > $(COMPACT_DIR)/logs/spare_distance.log 2>&1; \
	  status=$$?; grep -v '^spares: cluster ' $(COMPACT_DIR)/logs/spare_distance.log; exit $$status
	@placed=$$(sed -n 's/^compact: \([0-9]*\) spare clusters placed.*/\1/p' $(COMPACT_DIR)/logs/final.log); \
	  measured=$$(sed -n 's/^spares: \([0-9]*\) clusters, .*/\1/p' $(COMPACT_DIR)/logs/spare_distance.log); \
	  listed=$$(sed 1d $(COMPACT_DIR)/reports/spare_cells.csv | cut -d, -f1 | sort -u | wc -l); \
	  test -n "$$placed" || { echo "compact: FAIL $(COMPACT_DIR)/logs/final.log gives no count of placed spare clusters"; exit 1; }; \
	  test "$$measured" = "$$placed" && test "$$listed" = "$$placed" || \
	    { echo "compact: FAIL $$measured spare clusters in the DEF and $$listed in the table, the hook placed $$placed"; exit 1; }; \
	  echo "compact: $$placed spare clusters, as the route_start hook placed"

# The reach check must fail on a copy of the level's layout with one cluster taken out
# The cluster is the first one placed at the farthest sample, in the south-east corner of the
# rows, which then lies 17.6 um from the nearest other cluster. Not every corner cluster would
# serve: without cluster 11, in the south-west corner, every site still lies within 15 um.
COMPACT_SPARE_CASE_CLUSTER ?= 8
compact-spares-distance-case: $(COMPACT_DIR)/final.odb
	@mkdir -p $(COMPACT_SPARES_CASE)
	@$(COMPACT_PINNED) python3 tests/cases/spare_drop_cluster.py $(COMPACT_DIR)/final.def $(COMPACT_SPARES_CASE)/final.def $(COMPACT_SPARE_CASE_CLUSTER) \
	  > $(COMPACT_SPARES_CASE)/drop.log 2>&1 || { cat $(COMPACT_SPARES_CASE)/drop.log; exit 1; }
	@if $(COMPACT_PINNED) python3 flow/spare_distance.py $(COMPACT_SPARES_CASE)/final.def > $(COMPACT_SPARES_CASE)/distance.log 2>&1; then \
	  echo "compact-spares-distance passed a DEF without cluster $(COMPACT_SPARE_CASE_CLUSTER)"; exit 1; fi
	@grep -q '^spares: FAIL largest site-to-cluster distance' $(COMPACT_SPARES_CASE)/distance.log || \
	  { tail -5 $(COMPACT_SPARES_CASE)/distance.log; echo "compact-spares-distance failed for another reason"; exit 1; }
	@$(CAUGHT) 'FAIL' $(COMPACT_SPARES_CASE)/distance.log
	@echo "compact-spares-distance fails on a DEF without cluster $(COMPACT_SPARE_CASE_CLUSTER), as it must"

# The final-floorplan check of the level, which must leave every spare flop out of the scan rules
compact-spares-final: $(COMPACT_DIR)/final.odb
	$(MAKE) --no-print-directory check-final check-final-spare $(COMPACT_AS_LAYOUT) $(COMPACT_SHARED)

compact-spares-checks: compact-spares-table-check compact-spares-table-check-case compact-spares-distance \
  compact-spares-distance-case compact-spares-final

# Drop of the level's grid after the clock tree, by the flow's static analysis
# Instance powers come from a sign-off power run, release 1.5's unless another is given, and the
# feed points from the level's configuration.
COMPACT_DROP_STAGE  ?= clock_tree
COMPACT_DROP_POWERS ?= $(BUILD)/signoff/wsched_lp/power/instances.tsv
COMPACT_DROP_DIR    ?= $(COMPACT_DIR)/drop_$(COMPACT_DROP_STAGE)
.PHONY: compact-grid-drop compact-grid-drop-case
compact-grid-drop: $(COMPACT_DIR)/$(COMPACT_DROP_STAGE).odb flow/grid_drop.tcl
	@test -s $(COMPACT_DROP_POWERS) || { echo "drop: FAIL no power table $(COMPACT_DROP_POWERS)"; exit 1; }
	@mkdir -p $(COMPACT_DROP_DIR)
	@$(COMPACT_ENV) CHECK_STAGE=$(COMPACT_DROP_STAGE) DROP_DIR=$(COMPACT_DROP_DIR) DROP_POWERS=$(COMPACT_DROP_POWERS) \
	  DROP_SOURCES=$(COMPACT_CONFIG) $(COMPACT_LAYOUT_RUN) flow/grid_drop.tcl > $(COMPACT_DROP_DIR)/drop.log 2>&1 \
	  || { grep 'Error\|FAIL' $(COMPACT_DROP_DIR)/drop.log; tail -3 $(COMPACT_DROP_DIR)/drop.log; exit 1; }
	@grep '^drop: ' $(COMPACT_DROP_DIR)/drop.log

# The analysis must stop on a configuration without VDD's feed points
compact-grid-drop-case: $(COMPACT_DIR)/$(COMPACT_DROP_STAGE).odb flow/grid_drop.tcl
	@mkdir -p $(COMPACT_DROP_DIR)_case
	@if $(COMPACT_ENV) CHECK_STAGE=$(COMPACT_DROP_STAGE) DROP_DIR=$(COMPACT_DROP_DIR)_case DROP_POWERS=$(COMPACT_DROP_POWERS) \
	  DROP_SOURCES=tests/cases/drop_sources_without_vdd.toml $(COMPACT_LAYOUT_RUN) flow/grid_drop.tcl \
	  > $(COMPACT_DROP_DIR)_case/drop.log 2>&1; then echo "grid_drop.tcl passed a configuration without VDD's feed points"; exit 1; fi
	@grep -q 'no sources.VDD in tests/cases/drop_sources_without_vdd.toml' $(COMPACT_DROP_DIR)_case/drop.log || \
	  { tail -3 $(COMPACT_DROP_DIR)_case/drop.log; echo "grid_drop.tcl failed for another reason"; exit 1; }
	@echo "grid_drop.tcl fails on tests/cases/drop_sources_without_vdd.toml, as it must"

# The rebuilt level must repeat release 1.6's GDS byte for byte
RELEASE_1_6_GDS_MD5 := f5e29c84c86c482d26290bb29cbbd874
.PHONY: compact-gds-check compact-gds-check-case
compact-gds-check: $(COMPACT_DIR)/final.gds
	@sum=$$(md5sum < $< | cut -d' ' -f1); echo "compact: GDS md5 $$sum, release 1.6 $(RELEASE_1_6_GDS_MD5)"; \
	  test "$$sum" = "$(RELEASE_1_6_GDS_MD5)" || { echo "compact: FAIL the rebuilt GDS differs from release 1.6's"; exit 1; }

# The same comparison must fail on a GDS with one byte changed
compact-gds-check-case: $(COMPACT_DIR)/final.gds
	@mkdir -p $(COMPACT_DIR)/case16
	@cp $< $(COMPACT_DIR)/case16/final.gds && printf '\001' | dd of=$(COMPACT_DIR)/case16/final.gds bs=1 seek=4096 conv=notrunc status=none
	@if $(MAKE) --no-print-directory compact-gds-check COMPACT_DIR=$(COMPACT_DIR)/case16 -o $(COMPACT_DIR)/case16/final.gds $(COMPACT_SHARED) \
	  > $(COMPACT_DIR)/case16/compact_gds.log 2>&1; then echo "compact-gds-check passed a changed GDS"; exit 1; fi
	@$(CAUGHT) 'FAIL' $(COMPACT_DIR)/case16/compact_gds.log
	@echo "compact-gds-check fails on a GDS with one byte changed, as it must"
