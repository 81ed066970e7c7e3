# The lower-power 850 MHz level: a new layout of release 1.3's function with the level's RTL patch,
# from synthesis, in build/lp
#
# The level reads the 850 MHz constraints and stage scripts unchanged, with its own hooks
# (FLOW_HOOKS, the Tcl files of flow/lp/ named after the flow_hook points), its own clock tree
# stage script and its own build folder, so that no input of releases 1.0 to 1.4 changes. It runs
# pinned to LP_CPUS with LP_THREADS threads.

LP_DIR       := $(BUILD)/lp
LP_SRC       := $(LP_DIR)/src
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_STAMPS    := $(LP_DIR)/stamps
LP_PATCH     := $(wildcard eco/lp.patch)
LP_HOOKS     := flow/lp
LP_CPUS      ?= 0-7
LP_THREADS   ?= 8
LP_ENV        = FLOW_BUILD=$(LP_DIR) FLOW_THREADS=$(LP_THREADS) NETLIST=$(LP_SYNTH_DIR)/wsched.v \
  FLOW_SDC_DIR= FLOW_HOOKS=$(LP_HOOKS)
LP_CONFIG    := signoff/wsched_lp.toml

# The level as the layout that the checks, views and sign-off targets read: make TARGET $(LP_AS_LAYOUT)
# The floorplan check takes the 950 MHz grade's form, which holds core and die to release 1.3's sizes.
LP_AS_LAYOUT := LAYOUT_DIR=$(LP_DIR) LAYOUT_NETLIST=$(LP_SYNTH_DIR)/wsched.v LAYOUT_SDC_DIR= \
  LAYOUT_HOOKS=$(LP_HOOKS) LAYOUT_GRADE=fast SIGNOFF_CONFIG=$(LP_CONFIG) SIGNOFF_OUT=$(BUILD)/signoff/wsched_lp \
  FLOW_CPUS=$(LP_CPUS) FLOW_THREADS=$(LP_THREADS)

# Sub-makes of the level read release 1.3's patched sources and never remake them
LP_SHARED := -o $(ECO2_DIR)/src.hash -o $(ECO2_SRC)/design.json

# Hooks by the stage that sources them
# The floorplan and route_start hooks source the grade's files, which count as their inputs.
# flow/lp/gate_paths.tcl is a report script, read by no stage.
LP_FLOORPLAN_HOOKS := $(LP_HOOKS)/floorplan.tcl flow/fast/floorplan.tcl flow/fast/pins.tcl
LP_ROUTE_HOOKS     := $(LP_HOOKS)/route_start.tcl flow/fast/route_start.tcl $(LP_HOOKS)/port_buffers.tcl $(LP_HOOKS)/global_route.tcl
LP_CLOCK_SCRIPT    := $(LP_HOOKS)/clock_tree.tcl
LP_OTHER_HOOKS     := $(filter-out $(LP_FLOORPLAN_HOOKS) $(LP_ROUTE_HOOKS) $(LP_CLOCK_SCRIPT) $(LP_HOOKS)/gate_paths.tcl,$(wildcard $(LP_HOOKS)/*.tcl))

.PHONY: lp-src lp-synth lp-floorplan lp-place lp-clock-tree lp-route lp-gds lp-timing

# Release 1.3's patched sources with the level's patch, if there is one
$(eval $(call stamp_rule,$(LP_DIR)/src.hash,$(ECO2_DIR)/src.hash $(LP_PATCH) flow/lp_design.py))
$(LP_SRC)/design.json: $(LP_DIR)/src.hash $(ECO2_SRC)/design.json
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	@cd $(ECO2_SRC) && tar cf - . | tar xf - -C $(CURDIR)/$(LP_SRC)
	$(if $(LP_PATCH),patch -p1 -s -d $(LP_SRC) < $(LP_PATCH),@echo "lp: no eco/lp.patch, release 1.3's sources as they are")
	@python3 flow/lp_design.py $(ECO2_SRC) $(LP_SRC)
lp-src: $(LP_SRC)/design.json

# Synthesis at 850 MHz
$(LP_SYNTH_DIR)/files.f: $(LP_SRC)/design.json
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("$<"))["files"]))' > $@
$(eval $(call stamp_list_rule,$(LP_DIR)/synth.hash,$(LP_SYNTH_DIR)/files.f,tools/synth.tcl $(SDC_FILES) $(SENSOR_VIEWS)))
$(LP_SYNTH_DIR)/wsched.v: $(LP_DIR)/synth.hash
	@rm -rf $(LP_SYNTH_DIR)/stages
	@start=$$(date +%s); SYNTH_SDC= $(LP_SYNTH_RUN) $(LP_SYNTH_DIR) $(LP_SYNTH_DIR)/files.f > $(LP_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(LP_SYNTH_DIR)/synth.log; exit 1; }; \
	  $(SYNTH_SUMMARY) $(LP_SYNTH_DIR)/synth.log; echo "lp: synthesis took $$(( $$(date +%s) - start )) s"
lp-synth: $(LP_SYNTH_DIR)/wsched.v

# Layout stages, each redone when the content of an input changes
LP_COMMON := flow/setup.tcl $(LAYOUT_COMMANDS) $(SDC_FILES) $(SENSOR_VIEWS) $(LP_OTHER_HOOKS)
$(eval $(call stamp_rule,$(LP_STAMPS)/floorplan.hash,flow/floorplan.tcl $(LP_FLOORPLAN_HOOKS) $(LP_COMMON) $(LP_SYNTH_DIR)/wsched.v))
$(eval $(call stamp_rule,$(LP_STAMPS)/scan.hash,flow/scan_swap.tcl $(LP_COMMON) $(LP_DIR)/floorplan.odb))
$(eval $(call stamp_rule,$(LP_STAMPS)/power_grid.hash,flow/power_grid.tcl $(LP_COMMON) $(LP_DIR)/scan.odb))
$(eval $(call stamp_rule,$(LP_STAMPS)/place.hash,flow/place.tcl flow/scan_stitch.tcl $(LP_COMMON) $(LP_DIR)/power_grid.odb))
$(eval $(call stamp_rule,$(LP_STAMPS)/clock_tree.hash,$(LP_CLOCK_SCRIPT) $(LP_COMMON) $(LP_DIR)/place.odb))
$(eval $(call stamp_rule,$(LP_STAMPS)/final.hash,flow/route.tcl $(LP_ROUTE_HOOKS) $(LP_COMMON) $(LP_DIR)/clock_tree.odb))

$(LP_DIR)/floorplan.odb: $(LP_STAMPS)/floorplan.hash
$(LP_DIR)/scan.odb: $(LP_STAMPS)/scan.hash
$(LP_DIR)/power_grid.odb: $(LP_STAMPS)/power_grid.hash
$(LP_DIR)/place.odb: $(LP_STAMPS)/place.hash
$(LP_DIR)/clock_tree.odb: $(LP_STAMPS)/clock_tree.hash
$(LP_DIR)/final.odb: $(LP_STAMPS)/final.hash

LP_STAGE_SCRIPT_floorplan  := flow/floorplan.tcl
LP_STAGE_SCRIPT_scan       := flow/scan_swap.tcl
LP_STAGE_SCRIPT_power_grid := flow/power_grid.tcl
LP_STAGE_SCRIPT_place      := flow/place.tcl
LP_STAGE_SCRIPT_clock_tree := $(LP_CLOCK_SCRIPT)
LP_STAGE_SCRIPT_final      := flow/route.tcl

$(LP_DIR)/%.odb:
	@mkdir -p $(LP_DIR)/logs $(LP_DIR)/reports
	@echo "lp: $* stage"
	@start=$$(date +%s); $(LP_ENV) $(LP_LAYOUT_RUN) $(LP_STAGE_SCRIPT_$*) > $(LP_DIR)/logs/$*.log 2>&1 || { tail -20 $(LP_DIR)/logs/$*.log; exit 1; }; \
	  grep -h '^\(floorplan\|scan\|power_grid\|place\|clock_tree\|route\|hook\|grade\|lp\): ' $(LP_DIR)/logs/$*.log | grep -v '^floorplan: u_\|^grade: cluster\|^spares: ' || true; \
	  echo "lp: $* stage took $$(( $$(date +%s) - start )) s" | tee -a $(LP_DIR)/logs/$*.log

$(LP_DIR)/final.gds: $(LP_DIR)/final.odb flow/merge_gds.py
	@start=$$(date +%s); taskset -c $(LP_CPUS) $(PYTHON_EXE) flow/merge_gds.py $(LP_DIR)/final.def $@ > $(LP_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(LP_DIR)/logs/gds.log; exit 1; }; \
	  grep '^gds: ' $(LP_DIR)/logs/gds.log | tail -3; echo "lp: gds stage took $$(( $$(date +%s) - start )) s"

lp-floorplan: $(LP_DIR)/floorplan.odb
lp-place: $(LP_DIR)/place.odb
lp-clock-tree: $(LP_DIR)/clock_tree.odb
lp-route: $(LP_DIR)/final.odb
lp-gds: $(LP_DIR)/final.gds

# Placed timing of the level by mode, at the slow corner with ideal clocks
$(LP_DIR)/reports/timing_%.rpt: $(LP_DIR)/place.odb flow/report_timing.tcl $(SDC_FILES)
	$(LP_ENV) CHECK_MODE=$* CHECK_STAGE=place $(LP_LAYOUT_RUN) flow/report_timing.tcl > $(LP_DIR)/logs/timing_$*.log 2>&1 || { tail -20 $(LP_DIR)/logs/timing_$*.log; exit 1; }
	@grep '^timing: ' $(LP_DIR)/logs/timing_$*.log
lp-timing: $(LP_DIR)/reports/timing_func.rpt $(LP_DIR)/reports/timing_shift.rpt

# Picture of the placed level, cells and macros only unless layers are named
$(LP_DIR)/place.png: $(LP_DIR)/place.odb flow/picture.tcl
	PICTURE_DEF=$(LP_DIR)/place.def PICTURE_LAYERS="$(PICTURE_LAYERS)" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_HEATMAP=$(PICTURE_HEATMAP) \
	  PICTURE_PNG=$@ $(LP_PINNED) env $(PICTURE_RUN) flow/picture.tcl > $(LP_DIR)/logs/picture.log 2>&1
	@test -s $@
.PHONY: lp-picture
lp-picture: $(LP_DIR)/place.png
