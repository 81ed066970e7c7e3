# Spare clusters of the 950 MHz grade

FAST_SPARES_TABLE ?= doc/spare_cells_fast.csv
FAST_SPARES_CASE   = $(FAST_DIR)/spares_case

.PHONY: fast-spares-checks fast-spares-table fast-spares-table-check fast-spares-table-check-case \
  fast-spares-distance fast-spares-distance-case fast-spares-final

# The committed cluster table is the stage's, with its generator named on the first line
fast-spares-table: $(FAST_DIR)/final.odb
	@{ echo "# Written by flow/fast/route_start.tcl (make fast-spares-table) from the grade's reports/spare_cells.csv"; \
	  cat $(FAST_DIR)/reports/spare_cells.csv; } > $(FAST_SPARES_TABLE)
	@echo "fast: $(FAST_SPARES_TABLE) holds $$(grep -c '^[0-9]' $(FAST_SPARES_TABLE)) cells"
fast-spares-table-check: $(FAST_DIR)/final.odb
	@test -s $(FAST_DIR)/reports/spare_cells.csv || { echo "fast: FAIL the stage wrote no reports/spare_cells.csv"; exit 1; }
	@sed 1d $(FAST_SPARES_TABLE) | cmp -s - $(FAST_DIR)/reports/spare_cells.csv || \
	  { echo "fast: FAIL $(FAST_SPARES_TABLE) differs from the stage's table; run make fast-spares-table"; exit 1; }
	@echo "fast: $(FAST_SPARES_TABLE) is the stage's table, $$(grep -c '^[0-9]' $(FAST_SPARES_TABLE)) cells"

# The same comparison must fail on a copy of the table with one cell moved by a site
fast-spares-table-check-case: $(FAST_DIR)/final.odb
	@mkdir -p $(FAST_SPARES_CASE)
	@awk -F, -v OFS=, 'NR == 3 { $$4 = sprintf("%.3f", $$4 + 0.054) } { print }' $(FAST_SPARES_TABLE) > $(FAST_SPARES_CASE)/spare_cells.csv
	@if $(MAKE) --no-print-directory fast-spares-table-check FAST_SPARES_TABLE=$(FAST_SPARES_CASE)/spare_cells.csv \
	  > $(FAST_SPARES_CASE)/table_check.log 2>&1; then echo "fast-spares-table-check passed a table with a moved cell"; exit 1; fi
	@grep -q 'FAIL .*differs from the stage' $(FAST_SPARES_CASE)/table_check.log || \
	  { tail -3 $(FAST_SPARES_CASE)/table_check.log; echo "fast-spares-table-check failed for another reason"; exit 1; }
	@$(CAUGHT) 'FAIL' $(FAST_SPARES_CASE)/table_check.log
	@echo "fast-spares-table-check fails on a table with one cell moved by a site, as it must"

# Every row site of the grade must lie within 15 um of a spare cluster
fast-spares-distance: $(FAST_DIR)/final.odb
	python3 flow/spare_distance.py $(FAST_DIR)/final.def

# The reach check must fail on a copy of the grade's layout with one cluster taken out.
# Cluster 8, the first placed at the farthest site, stands in the die's north-west corner at
# (3.7, 136.1) um. Without it, 2,260 sites there lie up to 18.8 um from another cluster. Not every
# cluster would serve, since taking out some leaves every site within 15 um.
FAST_SPARE_CASE_CLUSTER ?= 8
fast-spares-distance-case: $(FAST_DIR)/final.odb
	@mkdir -p $(FAST_SPARES_CASE)
	@python3 tests/cases/spare_drop_cluster.py $(FAST_DIR)/final.def $(FAST_SPARES_CASE)/final.def $(FAST_SPARE_CASE_CLUSTER) \
	  > $(FAST_SPARES_CASE)/drop.log 2>&1 || { cat $(FAST_SPARES_CASE)/drop.log; exit 1; }
	@if python3 flow/spare_distance.py $(FAST_SPARES_CASE)/final.def > $(FAST_SPARES_CASE)/distance.log 2>&1; then \
	  echo "fast-spares-distance passed a DEF without cluster $(FAST_SPARE_CASE_CLUSTER)"; exit 1; fi
	@grep -q '^spares: FAIL largest site-to-cluster distance' $(FAST_SPARES_CASE)/distance.log || \
	  { tail -5 $(FAST_SPARES_CASE)/distance.log; echo "fast-spares-distance failed for another reason"; exit 1; }
	@$(CAUGHT) 'FAIL' $(FAST_SPARES_CASE)/distance.log
	@echo "fast-spares-distance fails on a DEF without cluster $(FAST_SPARE_CASE_CLUSTER), as it must"

# The final-floorplan check of the grade, which must leave every spare flop out of the scan rules
fast-spares-final: $(FAST_DIR)/final.odb
	$(MAKE) --no-print-directory check-final check-final-spare $(FAST_AS_LAYOUT)

fast-spares-checks: fast-spares-table-check fast-spares-table-check-case fast-spares-distance fast-spares-distance-case \
  fast-spares-final
