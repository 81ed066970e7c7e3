# The compact level: release 1.5's patched sources laid out on a smaller 3:2 outline, in build/compact
#
# The level reads release 1.5's sources, constraints and stage scripts. It sets the shared stage
# scripts' row count (FLOW_CORE_ROWS) and placement density (FLOW_PLACE_DENSITY), and its hooks in
# flow/compact/ redraw the grid and place the spares, so that no input of releases 1.0 to 1.5 changes.

COMPACT_DIR       := $(BUILD)/compact
COMPACT_SYNTH_DIR := $(COMPACT_DIR)/synth
COMPACT_STAMPS    := $(COMPACT_DIR)/stamps
COMPACT_HOOKS     := flow/compact
COMPACT_CPUS      ?= 0-7
COMPACT_THREADS   ?= 8
COMPACT_ROWS      ?= 466
COMPACT_DENSITY   ?= 0.70
COMPACT_ENV        = FLOW_BUILD=$(COMPACT_DIR) FLOW_THREADS=$(COMPACT_THREADS) NETLIST=$(COMPACT_SYNTH_DIR)/wsched.v \
  FLOW_SDC_DIR= FLOW_HOOKS=$(COMPACT_HOOKS) FLOW_CORE_ROWS=$(COMPACT_ROWS) FLOW_PLACE_DENSITY=$(COMPACT_DENSITY)
COMPACT_CONFIG    := signoff/wsched_compact.toml

# The level as the layout that the checks, views and sign-off targets read: make TARGET $(COMPACT_AS_LAYOUT)
COMPACT_AS_LAYOUT := LAYOUT_DIR=$(COMPACT_DIR) LAYOUT_NETLIST=$(COMPACT_SYNTH_DIR)/wsched.v LAYOUT_SDC_DIR= \
  LAYOUT_HOOKS=$(COMPACT_HOOKS) LAYOUT_GRADE=compact SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
  SIGNOFF_OUT=$(BUILD)/signoff/wsched_compact FLOW_CPUS=$(COMPACT_CPUS) FLOW_THREADS=$(COMPACT_THREADS)

# Sub-makes of the level read release 1.5's patched sources and never remake them
COMPACT_SHARED := $(LP_SHARED) -o $(LP_DIR)/src.hash -o $(LP_SRC)/design.json

# Hooks and scripts by the stage that reads them
# The route_start hook runs the grade's spare placement and release 1.5's port buffer step.
COMPACT_GRID_HOOK   := $(COMPACT_HOOKS)/power_grid.tcl
COMPACT_PLACE_HOOKS := $(COMPACT_HOOKS)/place_start.tcl $(COMPACT_HOOKS)/place.tcl flow/lp/place_start.tcl flow/lp/place.tcl
COMPACT_ROUTE_HOOKS := $(COMPACT_HOOKS)/route_start.tcl flow/fast/route_start.tcl flow/lp/port_buffers.tcl \
  $(COMPACT_HOOKS)/global_route.tcl flow/lp/global_route.tcl
COMPACT_CLOCK_SCRIPT := $(LP_CLOCK_SCRIPT)

.PHONY: compact-synth compact-floorplan compact-place compact-clock-tree compact-route compact-gds compact-timing

# Synthesis of release 1.5's sources at 850 MHz, as the lower-power level's
$(COMPACT_SYNTH_DIR)/files.f: $(LP_SRC)/design.json
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("$<"))["files"]))' > $@
$(eval $(call stamp_list_rule,$(COMPACT_DIR)/synth.hash,$(COMPACT_SYNTH_DIR)/files.f,tools/synth.tcl $(SDC_FILES) $(SENSOR_VIEWS)))
$(COMPACT_SYNTH_DIR)/wsched.v: $(COMPACT_DIR)/synth.hash
	@rm -rf $(COMPACT_SYNTH_DIR)/stages
	@start=$$(date +%s); SYNTH_SDC= $(COMPACT_SYNTH_RUN) $(COMPACT_SYNTH_DIR) $(COMPACT_SYNTH_DIR)/files.f > $(COMPACT_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(COMPACT_SYNTH_DIR)/synth.log; exit 1; }; \
	  $(SYNTH_SUMMARY) $(COMPACT_SYNTH_DIR)/synth.log; echo "compact: synthesis took $$(( $$(date +%s) - start )) s"
compact-synth: $(COMPACT_SYNTH_DIR)/wsched.v

# Layout stages, each redone when the content of an input changes
COMPACT_COMMON := flow/setup.tcl $(LAYOUT_COMMANDS) $(SDC_FILES) $(SENSOR_VIEWS)
$(eval $(call stamp_rule,$(COMPACT_STAMPS)/floorplan.hash,flow/floorplan.tcl $(COMPACT_COMMON) $(COMPACT_SYNTH_DIR)/wsched.v $(COMPACT_DIR)/rows))
$(eval $(call stamp_rule,$(COMPACT_STAMPS)/scan.hash,flow/scan_swap.tcl $(COMPACT_COMMON) $(COMPACT_DIR)/floorplan.odb))
$(eval $(call stamp_rule,$(COMPACT_STAMPS)/power_grid.hash,flow/power_grid.tcl $(COMPACT_GRID_HOOK) $(COMPACT_COMMON) $(COMPACT_DIR)/scan.odb))
$(eval $(call stamp_rule,$(COMPACT_STAMPS)/place.hash,flow/place.tcl flow/scan_stitch.tcl $(COMPACT_PLACE_HOOKS) $(COMPACT_COMMON) $(COMPACT_DIR)/power_grid.odb $(COMPACT_DIR)/density))
$(eval $(call stamp_rule,$(COMPACT_STAMPS)/clock_tree.hash,$(COMPACT_CLOCK_SCRIPT) $(COMPACT_COMMON) $(COMPACT_DIR)/place.odb))
$(eval $(call stamp_rule,$(COMPACT_STAMPS)/final.hash,flow/route.tcl $(COMPACT_ROUTE_HOOKS) $(COMPACT_COMMON) $(COMPACT_DIR)/clock_tree.odb))

# Keep the row count and the density as inputs of the stages that take them
$(COMPACT_DIR)/rows $(COMPACT_DIR)/density: FORCE
	@mkdir -p $(@D)
	@echo "$(if $(filter rows,$(@F)),$(COMPACT_ROWS),$(COMPACT_DENSITY))" > $@.new; cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(COMPACT_DIR)/floorplan.odb: $(COMPACT_STAMPS)/floorplan.hash
$(COMPACT_DIR)/scan.odb: $(COMPACT_STAMPS)/scan.hash
$(COMPACT_DIR)/power_grid.odb: $(COMPACT_STAMPS)/power_grid.hash
$(COMPACT_DIR)/place.odb: $(COMPACT_STAMPS)/place.hash
$(COMPACT_DIR)/clock_tree.odb: $(COMPACT_STAMPS)/clock_tree.hash
$(COMPACT_DIR)/final.odb: $(COMPACT_STAMPS)/final.hash

COMPACT_STAGE_SCRIPT_floorplan  := flow/floorplan.tcl
COMPACT_STAGE_SCRIPT_scan       := flow/scan_swap.tcl
COMPACT_STAGE_SCRIPT_power_grid := flow/power_grid.tcl
COMPACT_STAGE_SCRIPT_place      := flow/place.tcl
COMPACT_STAGE_SCRIPT_clock_tree := $(COMPACT_CLOCK_SCRIPT)
COMPACT_STAGE_SCRIPT_final      := flow/route.tcl

$(COMPACT_DIR)/%.odb:
	@mkdir -p $(COMPACT_DIR)/logs $(COMPACT_DIR)/reports
	@echo "compact: $* stage"
	@start=$$(date +%s); $(COMPACT_ENV) $(COMPACT_LAYOUT_RUN) $(COMPACT_STAGE_SCRIPT_$*) > $(COMPACT_DIR)/logs/$*.log 2>&1 \
	  || { tail -20 $(COMPACT_DIR)/logs/$*.log; exit 1; }; \
	  grep -h '^\(floorplan\|scan\|power_grid\|place\|clock_tree\|route\|hook\|grade\|lp\|compact\): ' $(COMPACT_DIR)/logs/$*.log \
	    | grep -v '^floorplan: u_\|^grade: cluster\|^spares: ' || true; \
	  echo "compact: $* stage took $$(( $$(date +%s) - start )) s" | tee -a $(COMPACT_DIR)/logs/$*.log

$(COMPACT_DIR)/final.gds: $(COMPACT_DIR)/final.odb flow/merge_gds.py
	@start=$$(date +%s); $(COMPACT_PINNED) $(PYTHON_EXE) flow/merge_gds.py $(COMPACT_DIR)/final.def $@ > $(COMPACT_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(COMPACT_DIR)/logs/gds.log; exit 1; }; \
	  grep '^gds: ' $(COMPACT_DIR)/logs/gds.log | tail -3; echo "compact: gds stage took $$(( $$(date +%s) - start )) s"

compact-floorplan: $(COMPACT_DIR)/floorplan.odb
compact-place: $(COMPACT_DIR)/place.odb
compact-clock-tree: $(COMPACT_DIR)/clock_tree.odb
compact-route: $(COMPACT_DIR)/final.odb
compact-gds: $(COMPACT_DIR)/final.gds

# Placed timing of the level by mode, at the slow corner with ideal clocks
$(COMPACT_DIR)/reports/timing_%.rpt: $(COMPACT_DIR)/place.odb flow/report_timing.tcl $(SDC_FILES)
	$(COMPACT_ENV) CHECK_MODE=$* CHECK_STAGE=place $(COMPACT_LAYOUT_RUN) flow/report_timing.tcl > $(COMPACT_DIR)/logs/timing_$*.log 2>&1 \
	  || { tail -20 $(COMPACT_DIR)/logs/timing_$*.log; exit 1; }
	@grep '^timing: ' $(COMPACT_DIR)/logs/timing_$*.log
compact-timing: $(COMPACT_DIR)/reports/timing_func.rpt $(COMPACT_DIR)/reports/timing_shift.rpt

# Pictures of the level: placed cells and macros, and the routing congestion of the routed level
$(COMPACT_DIR)/place.png: $(COMPACT_DIR)/place.odb flow/picture.tcl
	PICTURE_DEF=$(COMPACT_DIR)/place.def PICTURE_LAYERS="$(PICTURE_LAYERS)" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_HEATMAP=$(PICTURE_HEATMAP) \
	  PICTURE_PNG=$@ $(COMPACT_PINNED) env $(PICTURE_RUN) flow/picture.tcl > $(COMPACT_DIR)/logs/picture.log 2>&1
	@test -s $@
.PHONY: compact-picture
compact-picture: $(COMPACT_DIR)/place.png

# Routed pictures of the level for the record: placement density with the spare clusters, and the
# share of the routing tracks used
$(COMPACT_DIR)/congestion.png: $(COMPACT_DIR)/final.odb flow/placement_picture.py
	$(COMPACT_PINNED) $(PYTHON_EXE) flow/placement_picture.py --congestion $(COMPACT_DIR)/final.def $@ \
	  > $(COMPACT_DIR)/logs/congestion_picture.log 2>&1 || { tail -5 $(COMPACT_DIR)/logs/congestion_picture.log; exit 1; }
	@grep '^picture: ' $(COMPACT_DIR)/logs/congestion_picture.log

.PHONY: compact-record-pictures
compact-record-pictures: $(COMPACT_DIR)/congestion.png
	$(MAKE) --no-print-directory $(COMPACT_DIR)/placement.png LAYOUT_DIR=$(COMPACT_DIR) $(COMPACT_SHARED)
	cp $(COMPACT_DIR)/placement.png runs/placement-compact.png
	cp $(COMPACT_DIR)/congestion.png runs/congestion-compact.png

# The level's signal pins, with edge, layer and centre, for the integration guide
.PHONY: compact-pin-table
compact-pin-table: $(COMPACT_DIR)/final.odb
	python3 flow/pin_table.py --csv $(COMPACT_DIR)/final.def doc/pins_compact.csv
