# The 950 MHz grade: a new layout of release 1.3's function, from synthesis, in build/fast
#
# The grade reads the 850 MHz flow's stage scripts with three settings of its own, so that no
# input of releases 1.0 to 1.3 changes: its constraints folder (FLOW_SDC_DIR), its hooks
# (FLOW_HOOKS, the Tcl files of flow/fast/ that the stage scripts source at their flow_hook
# points) and its build folder. Run it on cores of its own beside the 850 MHz chain, as make
# signoff does: make fast-route FLOW_CPUS=$(FAST_CPUS) FLOW_THREADS=$(FAST_THREADS).

FAST_DIR       := $(BUILD)/fast
FAST_SRC       := $(FAST_DIR)/src
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_STAMPS    := $(FAST_DIR)/stamps
FAST_PATCH     := $(wildcard eco/fast.patch)
FAST_SDC_DIR   := constraints/fast
FAST_SDC_FILES := $(wildcard $(FAST_SDC_DIR)/*.sdc) constraints/common.sdc
FAST_HOOKS     := flow/fast
FAST_HOOK_FILES := $(sort $(wildcard $(FAST_HOOKS)/*.tcl))
FAST_PERIOD_NS := 1.052
FAST_CPUS      ?= 8-14
FAST_THREADS   ?= 7
FAST_ENV        = FLOW_BUILD=$(FAST_DIR) FLOW_THREADS=$(FLOW_THREADS) NETLIST=$(FAST_SYNTH_DIR)/wsched.v \
  FLOW_SDC_DIR=$(FAST_SDC_DIR) FLOW_HOOKS=$(FAST_HOOKS)
FAST_CONFIG    := signoff/wsched_fast.toml

# The grade as the layout that the checks, views and sign-off targets read: make TARGET $(FAST_AS_LAYOUT)
FAST_AS_LAYOUT := LAYOUT_DIR=$(FAST_DIR) LAYOUT_NETLIST=$(FAST_SYNTH_DIR)/wsched.v LAYOUT_SDC_DIR=$(FAST_SDC_DIR) \
  LAYOUT_HOOKS=$(FAST_HOOKS) LAYOUT_GRADE=fast LAYOUT_SDC_FILES="$(FAST_SDC_FILES)" \
  SIGNOFF_CONFIG=$(FAST_CONFIG) SIGNOFF_OUT=$(BUILD)/signoff/wsched_fast

.PHONY: fast-src fast-synth fast-floorplan fast-place fast-clock-tree fast-route fast-gds

# Release 1.3's sources with the grade's patch, if any, and the grade's clock
# The copy is release 1.3's patched copy; the bench runs every test at the grade's period, so the
# ring crossing runs at the new clock ratio too.
$(eval $(call stamp_rule,$(FAST_DIR)/src.hash,$(ECO2_DIR)/src.hash $(FAST_PATCH) flow/fast_design.py))
$(FAST_SRC)/design.json: $(FAST_DIR)/src.hash $(ECO2_SRC)/design.json
	@rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)
	@cd $(ECO2_SRC) && tar cf - . | tar xf - -C $(CURDIR)/$(FAST_SRC)
	$(if $(FAST_PATCH),patch -p1 -s -d $(FAST_SRC) < $(FAST_PATCH))
	@python3 flow/fast_design.py $(ECO2_SRC) $(FAST_SRC) $(FAST_PERIOD_NS) $(FAST_SDC_DIR)/func.sdc
fast-src: $(FAST_SRC)/design.json

# Synthesis at the grade's period
$(FAST_SYNTH_DIR)/files.f: $(FAST_SRC)/design.json
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("$<"))["files"]))' > $@
$(eval $(call stamp_list_rule,$(FAST_DIR)/synth.hash,$(FAST_SYNTH_DIR)/files.f,tools/synth.tcl $(FAST_SDC_FILES) $(SENSOR_VIEWS)))
$(FAST_SYNTH_DIR)/wsched.v: $(FAST_DIR)/synth.hash
	@rm -rf $(FAST_SYNTH_DIR)/stages
	SYNTH_SDC=$(FAST_SDC_DIR)/func.sdc $(SYNTH_RUN) $(FAST_SYNTH_DIR) $(FAST_SYNTH_DIR)/files.f > $(FAST_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(FAST_SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(FAST_SYNTH_DIR)/synth.log
fast-synth: $(FAST_SYNTH_DIR)/wsched.v

# Layout stages, each redone when the content of an input changes
FAST_COMMON := flow/setup.tcl $(LAYOUT_COMMANDS) $(FAST_SDC_FILES) $(SENSOR_VIEWS) $(FAST_HOOK_FILES)
$(eval $(call stamp_rule,$(FAST_STAMPS)/floorplan.hash,flow/floorplan.tcl $(FAST_COMMON) $(FAST_SYNTH_DIR)/wsched.v))
$(eval $(call stamp_rule,$(FAST_STAMPS)/scan.hash,flow/scan_swap.tcl $(FAST_COMMON) $(FAST_DIR)/floorplan.odb))
$(eval $(call stamp_rule,$(FAST_STAMPS)/power_grid.hash,flow/power_grid.tcl $(FAST_COMMON) $(FAST_DIR)/scan.odb))
$(eval $(call stamp_rule,$(FAST_STAMPS)/place.hash,flow/place.tcl flow/scan_stitch.tcl $(FAST_COMMON) $(FAST_DIR)/power_grid.odb))
$(eval $(call stamp_rule,$(FAST_STAMPS)/clock_tree.hash,flow/clock_tree.tcl $(FAST_COMMON) $(FAST_DIR)/place.odb))
$(eval $(call stamp_rule,$(FAST_STAMPS)/final.hash,flow/route.tcl $(FAST_COMMON) $(FAST_DIR)/clock_tree.odb))

$(FAST_DIR)/floorplan.odb: $(FAST_STAMPS)/floorplan.hash
$(FAST_DIR)/scan.odb: $(FAST_STAMPS)/scan.hash
$(FAST_DIR)/power_grid.odb: $(FAST_STAMPS)/power_grid.hash
$(FAST_DIR)/place.odb: $(FAST_STAMPS)/place.hash
$(FAST_DIR)/clock_tree.odb: $(FAST_STAMPS)/clock_tree.hash
$(FAST_DIR)/final.odb: $(FAST_STAMPS)/final.hash

$(FAST_DIR)/%.odb:
	@mkdir -p $(FAST_DIR)/logs $(FAST_DIR)/reports
	@echo "fast: $* stage"
	@start=$$(date +%s); $(FAST_ENV) $(LAYOUT_RUN) $(STAGE_SCRIPT_$*) > $(FAST_DIR)/logs/$*.log 2>&1 || { tail -20 $(FAST_DIR)/logs/$*.log; exit 1; }; \
	  grep -h '^\(floorplan\|scan\|power_grid\|place\|clock_tree\|route\|hook\|grade\): ' $(FAST_DIR)/logs/$*.log || true; \
	  echo "fast: $* stage took $$(( $$(date +%s) - start )) s"

$(FAST_DIR)/final.gds: $(FAST_DIR)/final.odb flow/merge_gds.py
	$(GDS_RUN) flow/merge_gds.py $(FAST_DIR)/final.def $@ > $(FAST_DIR)/logs/gds.log 2>&1 || { tail -20 $(FAST_DIR)/logs/gds.log; exit 1; }
	@grep '^gds: ' $(FAST_DIR)/logs/gds.log | tail -3

fast-floorplan: $(FAST_DIR)/floorplan.odb
fast-place: $(FAST_DIR)/place.odb
fast-clock-tree: $(FAST_DIR)/clock_tree.odb
fast-route: $(FAST_DIR)/final.odb
fast-gds: $(FAST_DIR)/final.gds

# Placed timing of the grade by mode, at the slow corner with ideal clocks
$(FAST_DIR)/reports/timing_%.rpt: $(FAST_DIR)/place.odb flow/report_timing.tcl $(FAST_SDC_FILES)
	$(FAST_ENV) CHECK_MODE=$* CHECK_STAGE=place $(LAYOUT_RUN) flow/report_timing.tcl > $(FAST_DIR)/logs/timing_$*.log 2>&1 || { tail -20 $(FAST_DIR)/logs/timing_$*.log; exit 1; }
	@grep '^timing: ' $(FAST_DIR)/logs/timing_$*.log
.PHONY: fast-timing
fast-timing: $(FAST_DIR)/reports/timing_func.rpt $(FAST_DIR)/reports/timing_shift.rpt

# Release 1.3's signal pins, which the grade's floorplan hook places; committed, written from 1.3's DEF
.PHONY: fast-pin-table
fast-pin-table: $(ECO2_DIR)/final.odb
	python3 flow/pin_table.py $(ECO2_DIR)/final.def $(FAST_HOOKS)/pins.tcl

# The grid hook must stop on a PC bank off its column
.PHONY: fast-grid-case
fast-grid-case: $(FAST_DIR)/scan.odb
	@mkdir -p $(FAST_DIR)/logs
	@if $(FAST_ENV) $(LAYOUT_RUN) tests/cases/power_grid_moved_bank.tcl > $(FAST_DIR)/logs/grid_case.log 2>&1; then :; else \
	  grep 'FAIL' $(FAST_DIR)/logs/grid_case.log; echo "the grid hook passed a PC bank off its column"; exit 1; fi
	@grep -q '^grade-case: the hook stopped: grade: expected four PC columns' $(FAST_DIR)/logs/grid_case.log || \
	  { tail -5 $(FAST_DIR)/logs/grid_case.log; echo "the grid hook stopped for another reason"; exit 1; }
	@grep '^grade-case: ' $(FAST_DIR)/logs/grid_case.log
	@echo "the grid hook fails on tests/cases/power_grid_moved_bank.tcl, as it must"

# Windows of the DRC deck that hold supply shapes release 1.3's layout lacks
.PHONY: fast-grid-windows
fast-grid-windows: $(FAST_DIR)/reports/grid_windows.txt
$(FAST_DIR)/reports/grid_windows.txt: $(FAST_DIR)/final.odb $(ECO2_DIR)/final.odb flow/grid_windows.py
	python3 flow/grid_windows.py $(ECO2_DIR)/final.def $(FAST_DIR)/final.def $@
