# Layout flow through placement

BUILD      := build
SYNTH_DIR  := $(BUILD)/synth
FLOW_DIR   := $(BUILD)/flow
STAMPS     := $(FLOW_DIR)/stamps
FLOW_ENV    = FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) NETLIST=$(SYNTH_DIR)/wsched.v

# The routed layout that checks, views and sign-off read: release 1.3's, or
# LAYOUT_DIR=$(BUILD)/spares with SIGNOFF_CONFIG=signoff/wsched_spares.toml for release 1.2,
# LAYOUT_DIR=$(BUILD)/eco with SIGNOFF_CONFIG=signoff/wsched_eco1.toml for release 1.1, or
# LAYOUT_DIR=$(FLOW_DIR) with SIGNOFF_CONFIG=signoff/wsched.toml for release 1.0, or the 950 MHz
# grade with $(FAST_AS_LAYOUT) of flow/fast.mk, which also names its netlist, constraints and hooks
LAYOUT_DIR     ?= $(BUILD)/eco2
LAYOUT_SDC_DIR ?=
LAYOUT_HOOKS   ?=
LAYOUT_GRADE   ?=
LAYOUT_NETLIST ?= $(SYNTH_DIR)/wsched.v
LAYOUT_SDC_FILES ?= $(SDC_FILES)
LAYOUT_ENV      = FLOW_BUILD=$(LAYOUT_DIR) FLOW_THREADS=$(FLOW_THREADS) NETLIST=$(LAYOUT_NETLIST) \
  FLOW_SDC_DIR=$(LAYOUT_SDC_DIR) FLOW_HOOKS=$(LAYOUT_HOOKS) CHECK_GRADE=$(LAYOUT_GRADE)
SIGNOFF_CONFIG ?= signoff/wsched_eco2.toml

# RTL sources: the design's file list, or RTL_LIST=FILE with one source a line
ifdef RTL_LIST
RTL_SOURCES := $(shell grep -v '^\s*\(#\|$$\)' $(RTL_LIST))
else ifneq ($(wildcard design.json),)
RTL_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifneq ($(wildcard rtl/files.f),)
ifneq ($(sort $(RTL_SOURCES)),$(sort $(shell grep -v '^\s*\(#\|$$\)' rtl/files.f)))
$(warning design.json and rtl/files.f list different sources; the flow takes design.json)
endif
endif
else ifneq ($(wildcard rtl/files.f),)
RTL_SOURCES := $(shell grep -v '^\s*\(#\|$$\)' rtl/files.f)
endif

# Slow corner libraries, macro views last
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS    := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeram_256x64.lib $(CURDIR)/views/droop_temp_sensor_ss.lib

SDC_FILES   := $(wildcard constraints/*.sdc)
SENSOR_VIEWS := views/droop_temp_sensor.lef $(wildcard views/droop_temp_sensor_*.lib)

# Write the stamp $(1) from the files $(2)
# A stage depends on the stamp of its inputs, which is rewritten only when the list of their
# hashes changes, so a stage runs again only when the content of an input changed. The list is
# written under the shell's process number, because both grades' makes may refresh one stamp.
define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) /dev/null > $$@.new.$$$$$$$$ && \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm -f $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; echo "stamp: $$(@F) changed"; fi
endef

# Write the stamp $(1) from the files that the list $(2) names and the files $(3)
# Synthesis reads the sources of its file list and nothing else of the copy they stand in, so its
# stamp follows their content, not the copy's.
define stamp_list_rule
$(1): $(2) $(3) FORCE
	@mkdir -p $$(@D)
	@test -s $(2) || { echo "stamp: $(2) lists no file"; exit 1; }
	@sha256sum $(2) $$$$(cat $(2)) $(3) /dev/null > $$@.new.$$$$$$$$ && \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm -f $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; echo "stamp: $$(@F) changed"; fi
endef

# Keep a shell's values of the levels' flow variables out of the stage scripts
unexport FLOW_CORE_ROWS FLOW_PLACE_DENSITY

.PHONY: FORCE

# Synthesis
$(SYNTH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@test -n "$(RTL_SOURCES)" || { echo "synth: no RTL file list (design.json, rtl/files.f or RTL_LIST)"; exit 1; }
	@printf '%s\n' $(RTL_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(eval $(call stamp_rule,$(SYNTH_DIR)/synth.hash,$(SYNTH_DIR)/files.f $(RTL_SOURCES) tools/synth.tcl $(SDC_FILES) $(SENSOR_VIEWS)))

$(SYNTH_DIR)/wsched.v: $(SYNTH_DIR)/synth.hash
	@echo "synth: $(words $(RTL_SOURCES)) sources"
	@rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN) $(SYNTH_DIR) $(SYNTH_DIR)/files.f > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

# Layout stages: name, script, inputs
FLOW_COMMON := flow/setup.tcl $(LAYOUT_COMMANDS) $(SDC_FILES) $(SENSOR_VIEWS)

$(eval $(call stamp_rule,$(STAMPS)/floorplan.hash,flow/floorplan.tcl $(FLOW_COMMON) $(SYNTH_DIR)/wsched.v))
$(eval $(call stamp_rule,$(STAMPS)/scan.hash,flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_DIR)/floorplan.odb))
$(eval $(call stamp_rule,$(STAMPS)/power_grid.hash,flow/power_grid.tcl $(FLOW_COMMON) $(FLOW_DIR)/scan.odb))
$(eval $(call stamp_rule,$(STAMPS)/place.hash,flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_DIR)/power_grid.odb))

$(FLOW_DIR)/floorplan.odb: $(STAMPS)/floorplan.hash
$(FLOW_DIR)/scan.odb: $(STAMPS)/scan.hash
$(FLOW_DIR)/power_grid.odb: $(STAMPS)/power_grid.hash
$(FLOW_DIR)/place.odb: $(STAMPS)/place.hash

STAGE_SCRIPT_floorplan  := flow/floorplan.tcl
STAGE_SCRIPT_scan       := flow/scan_swap.tcl
STAGE_SCRIPT_power_grid := flow/power_grid.tcl
STAGE_SCRIPT_place      := flow/place.tcl

$(FLOW_DIR)/%.odb:
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "flow: $* stage"
	$(FLOW_ENV) $(LAYOUT_RUN) $(STAGE_SCRIPT_$*) > $(FLOW_DIR)/logs/$*.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$*.log; exit 1; }
	@grep -h '^\(floorplan\|scan\|power_grid\|place\|clock_tree\|route\): ' $(FLOW_DIR)/logs/$*.log || true

# Checks of the placed design, in both modes
$(FLOW_DIR)/ci_%.ok: $(FLOW_DIR)/place.odb flow/ci_checks.tcl $(SDC_FILES)
	$(FLOW_ENV) CHECK_MODE=$* CHECK_STAGE=place $(LAYOUT_RUN) flow/ci_checks.tcl > $(FLOW_DIR)/logs/ci_$*.log 2>&1 || { grep 'FAIL\|Error' $(FLOW_DIR)/logs/ci_$*.log | head -40; exit 1; }
	@grep '^ci: ' $(FLOW_DIR)/logs/ci_$*.log
	@touch $@

# Picture of the placed design, cells and macros only unless layers are named
PICTURE_LAYERS ?=
PICTURE_RESOLUTION ?= 0.3
PICTURE_HEATMAP ?= Placement
$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_LAYERS="$(PICTURE_LAYERS)" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_HEATMAP=$(PICTURE_HEATMAP) PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	@test -s $@

# Placed timing by mode, at the slow corner with ideal clocks
$(FLOW_DIR)/reports/timing_%.rpt: $(FLOW_DIR)/place.odb flow/report_timing.tcl $(SDC_FILES)
	$(FLOW_ENV) CHECK_MODE=$* CHECK_STAGE=place $(LAYOUT_RUN) flow/report_timing.tcl > $(FLOW_DIR)/logs/timing_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/timing_$*.log; exit 1; }
	@grep '^timing: ' $(FLOW_DIR)/logs/timing_$*.log

# Layout after placement: clock trees, routing, the merged GDS
$(eval $(call stamp_rule,$(STAMPS)/clock_tree.hash,flow/clock_tree.tcl $(FLOW_COMMON) $(FLOW_DIR)/place.odb))
$(eval $(call stamp_rule,$(STAMPS)/final.hash,flow/route.tcl $(FLOW_COMMON) $(FLOW_DIR)/clock_tree.odb))

$(FLOW_DIR)/clock_tree.odb: $(STAMPS)/clock_tree.hash
$(FLOW_DIR)/final.odb: $(STAMPS)/final.hash

STAGE_SCRIPT_clock_tree := flow/clock_tree.tcl
STAGE_SCRIPT_final      := flow/route.tcl

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/merge_gds.py
	$(GDS_RUN) flow/merge_gds.py $(FLOW_DIR)/final.def $@ > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@grep '^gds: ' $(FLOW_DIR)/logs/gds.log | tail -3

# Insertion delay and skew at each corner, and the check's bad case
$(LAYOUT_DIR)/reports/clock_%.rpt: $(LAYOUT_DIR)/final.odb flow/report_clock.tcl $(LAYOUT_SDC_FILES)
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(LAYOUT_ENV) CLOCK_CORNER=$* CHECK_STAGE=final $(LAYOUT_RUN) flow/report_clock.tcl > $(LAYOUT_DIR)/logs/clock_$*.log 2>&1 || { grep '^clock: ' $(LAYOUT_DIR)/logs/clock_$*.log | grep -v '   [0-9.]*$$'; exit 1; }
	@grep '^clock: ' $(LAYOUT_DIR)/logs/clock_$*.log | grep -v '   [0-9.]*$$'

# Bump feed points for the drop analysis
$(LAYOUT_DIR)/reports/bump_sources.toml: $(LAYOUT_DIR)/final.odb flow/bump_sources.tcl
	$(LAYOUT_ENV) CHECK_STAGE=final $(LAYOUT_RUN) flow/bump_sources.tcl > $(LAYOUT_DIR)/logs/bump_sources.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/bump_sources.log; exit 1; }
	@grep '^bump: ' $(LAYOUT_DIR)/logs/bump_sources.log | tail -3

# Hand-off views: a session for each corner's model, each mode's constraints, and the rest
# Each model is timed with its corner's own sign-off extraction, which is copied in beside it.
# VIEW_RC_DIR can point at the parasitics of a partial sign-off run instead.
VIEW_DIR := $(LAYOUT_DIR)/handoff
SIGNOFF_OUT ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
VIEW_RC_DIR ?= $(SIGNOFF_OUT)/parasitics
VIEW_CORNERS := slow typical fast
SENSOR_HANDOFF := $(notdir $(SENSOR_VIEWS)) droop_temp_sensor_stub.v droop_temp_sensor_model.sv
HANDOFF_VIEWS := wsched.gds wsched.lef wsched.v wsched_pg.v wsched_func.sdc wsched_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),wsched_$(corner).lib wsched_$(corner).spef) $(SENSOR_HANDOFF) views.txt
view_run = @mkdir -p $(VIEW_DIR) $(LAYOUT_DIR)/logs; \
  $(LAYOUT_ENV) VIEW_DIR=$(VIEW_DIR) VIEW=$(1) $(LAYOUT_RUN) flow/handoff.tcl > $(LAYOUT_DIR)/logs/handoff_$(1).log 2>&1 \
  || { tail -20 $(LAYOUT_DIR)/logs/handoff_$(1).log; exit 1; }; grep '^views: ' $(LAYOUT_DIR)/logs/handoff_$(1).log

$(VIEW_RC_DIR)/%.spef:
	@echo "views: $@ is missing; run make signoff-run, or point VIEW_RC_DIR at sign-off's parasitics"; exit 1

$(VIEW_DIR)/wsched_slow.spef: $(VIEW_RC_DIR)/SS.spef
$(VIEW_DIR)/wsched_typical.spef: $(VIEW_RC_DIR)/TT.spef
$(VIEW_DIR)/wsched_fast.spef: $(VIEW_RC_DIR)/FF.spef
$(VIEW_DIR)/wsched_%.spef:
	@mkdir -p $(@D)
	cp $^ $@

$(VIEW_DIR)/wsched_%.lib: $(VIEW_DIR)/wsched_%.spef $(LAYOUT_DIR)/final.odb flow/handoff.tcl $(LAYOUT_SDC_FILES)
	$(call view_run,$*)

$(VIEW_DIR)/wsched_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/wsched_$(corner).spef) \
  $(LAYOUT_DIR)/final.odb flow/handoff.tcl $(LAYOUT_SDC_FILES)
	$(call view_run,$*)

$(VIEW_DIR)/wsched.lef $(VIEW_DIR)/wsched.v $(VIEW_DIR)/wsched_pg.v &: $(LAYOUT_DIR)/final.odb flow/handoff.tcl
	$(call view_run,abstract)

$(VIEW_DIR)/wsched.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/droop_temp_sensor%: views/droop_temp_sensor%
	@mkdir -p $(@D)
	cp $< $@

# Say which extraction each view was timed with
$(VIEW_DIR)/views.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/wsched_$(corner).spef)
	@{ echo "wsched hand-off views, written by make handoff from $(VIEW_RC_DIR)"; echo; \
	  printf '%-34s %-10s %s\n' view corner parasitics \
	    wsched_slow.lib slow "wsched_slow.spef, sign-off's SS extraction at maximum RC" \
	    wsched_typical.lib typical "wsched_typical.spef, sign-off's TT extraction at nominal RC" \
	    wsched_fast.lib fast "wsched_fast.spef, sign-off's FF extraction at minimum RC" \
	    "wsched_func.sdc, wsched_shift.sdc" all "the three SPEF files, to choose the register that each port is timed against" \
	    "wsched.gds, wsched.lef, wsched*.v" none "-" \
	    "droop_temp_sensor*" "ss tt ff" "-"; echo; \
	  if cmp -s $(VIEW_DIR)/wsched_slow.spef $(VIEW_DIR)/wsched_typical.spef && cmp -s $(VIEW_DIR)/wsched_slow.spef $(VIEW_DIR)/wsched_fast.spef; then \
	    echo "The three SPEF files are identical, because the kit has one set of extraction rules."; \
	  else echo "The three SPEF files differ."; fi; \
	  echo "The models and constraints leave out the port driver that constraints/common.sdc sets."; } > $@
	@cat $@

# Placement picture of the routed block, logic density with the macros labelled
$(LAYOUT_DIR)/placement.png: $(LAYOUT_DIR)/final.odb flow/placement_picture.py
	$(PYTHON_EXE) flow/placement_picture.py $(LAYOUT_DIR)/final.def $@ $(wildcard $(LAYOUT_DIR)/reports/used_spares.csv) > $(LAYOUT_DIR)/logs/placement_picture.log 2>&1 || { tail -5 $(LAYOUT_DIR)/logs/placement_picture.log; exit 1; }
	@grep '^picture: ' $(LAYOUT_DIR)/logs/placement_picture.log

# Picture of the routed block, with the signal layers drawn
$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.odb flow/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_LAYERS="M4 M5 M6 M7" PICTURE_RESOLUTION=0.4 PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(LAYOUT_DIR)/logs/picture_final.log 2>&1
	@test -s $@

# Worst setup path at the slow corner and hold path at the fast one into each unit, with the
# whole sign-off run's extraction
.PHONY: unit-paths
unit-paths:
	@mkdir -p $(LAYOUT_DIR)/paths
	@for corner in slow fast; do spef=$(SIGNOFF_OUT)/parasitics/$$(case $$corner in slow) echo SS;; *) echo FF;; esac).spef; \
	  test -s $$spef || { echo "paths: FAIL $$spef is missing; run the whole sign-off first"; exit 1; }; \
	  $(LAYOUT_ENV) PATHS_CORNER=$$corner PATHS_DB=$(LAYOUT_DIR)/final.odb PATHS_SPEF=$$spef \
	    PATHS_REPORT=$(LAYOUT_DIR)/paths/units_$$corner.txt $(LAYOUT_RUN) flow/unit_paths.tcl > $(LAYOUT_DIR)/paths/units_$$corner.log 2>&1 \
	    || { tail -5 $(LAYOUT_DIR)/paths/units_$$corner.log; exit 1; }; \
	  cat $(LAYOUT_DIR)/paths/units_$$corner.txt; done

# No flow script may run another script's text; each sources whole files
.PHONY: script-reads script-reads-case copy-patch-case
script-reads:
	@python3 flow/script_reads.py flow

# The search must fail on an edited copy of a stage script, in Tcl and in a recipe
script-reads-case:
	@mkdir -p $(FLOW_DIR)/logs
	@if python3 flow/script_reads.py tests/cases/script_reads_bad.tcl tests/cases/script_reads_bad.mk \
	  > $(FLOW_DIR)/logs/script_reads_case.log 2>&1; then echo "script-reads passed an edited stage script"; exit 1; fi
	@for expected in "evaluates text as a script" "renames the running script" "edits a Tcl script on its way to a tool"; do \
	  grep -q "FAIL .*$$expected" $(FLOW_DIR)/logs/script_reads_case.log || { echo "script-reads missed: $$expected"; exit 1; }; done
	@$(CAUGHT) 'FAIL' $(FLOW_DIR)/logs/script_reads_case.log
	@echo "script-reads fails on tests/cases/script_reads_bad.tcl and .mk, as it must"

# A patch section for a source that the copy lacks must stop the copy
copy-patch-case:
	@mkdir -p $(FLOW_DIR)/logs
	@if python3 flow/copy_patch.py tests/cases/copy_patch_missing.patch rtl > $(FLOW_DIR)/logs/copy_patch_case.log 2>&1; then \
	  echo "copy_patch passed a patch of a missing source"; exit 1; fi
	@$(CAUGHT) 'FAIL .*wsched_no_such_unit.sv' $(FLOW_DIR)/logs/copy_patch_case.log
	@echo "copy_patch fails on tests/cases/copy_patch_missing.patch, as it must"
