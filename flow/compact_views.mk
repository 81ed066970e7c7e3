# Hand-off views of the compact level
#
# The level's die is smaller than release 1.5's and its pins are placed anew, so its LEF is held to
# release 1.5's pin names, edges, layers and shapes, not to their places or to the size.

COMPACT_LEF           := $(COMPACT_DIR)/handoff/wsched.lef
COMPACT_REFERENCE_LEF := $(LP_DIR)/handoff/wsched.lef
COMPACT_PIN_CHECK      = PIN_CHECK_REFERENCE='release 1.5' PIN_CHECK_LABEL='the compact level' \
  python3 flow/pin_check.py --edges $(COMPACT_REFERENCE_LEF)

.PHONY: compact-pin-check compact-pin-check-case compact-views-compare compact-views-compare-case

# Pin names, edges, layers and shapes of the level's LEF against release 1.5's
compact-pin-check:
	$(MAKE) $(COMPACT_LEF) $(COMPACT_AS_LAYOUT) $(COMPACT_SHARED)
	@mkdir -p $(COMPACT_DIR)/logs
	@$(COMPACT_PIN_CHECK) $(COMPACT_LEF) > $(COMPACT_DIR)/logs/pin_check.log 2>&1; status=$$?; \
	  cat $(COMPACT_DIR)/logs/pin_check.log; exit $$status

# The same check must fail on a copy of the level's LEF with dec_valid on the south edge and iss_op[3] on M4
compact-pin-check-case:
	$(MAKE) $(COMPACT_LEF) $(COMPACT_AS_LAYOUT) $(COMPACT_SHARED)
	@mkdir -p $(COMPACT_DIR)/logs $(COMPACT_DIR)/pin_case
	@python3 tests/cases/lef_compact_pins.py $(COMPACT_LEF) $(COMPACT_DIR)/pin_case/wsched.lef
	@if $(COMPACT_PIN_CHECK) $(COMPACT_DIR)/pin_case/wsched.lef > $(COMPACT_DIR)/logs/pin_check_case.log 2>&1; then \
	  echo "the pin check passed a pin on another edge and one on another layer"; exit 1; fi
	@grep -q 'FAIL .* on release 1.5.s edges' $(COMPACT_DIR)/logs/pin_check_case.log && \
	  grep -q '^ *dec_valid: on the south edge, not the north$$' $(COMPACT_DIR)/logs/pin_check_case.log || \
	  { cat $(COMPACT_DIR)/logs/pin_check_case.log; echo "the pin check missed dec_valid on the south edge"; exit 1; }
	@grep -q 'FAIL .* on release 1.5.s layers' $(COMPACT_DIR)/logs/pin_check_case.log && \
	  grep -q '^ *iss_op\[3\]: M4, not M5$$' $(COMPACT_DIR)/logs/pin_check_case.log || \
	  { cat $(COMPACT_DIR)/logs/pin_check_case.log; echo "the pin check missed iss_op[3] on M4"; exit 1; }
	@$(CAUGHT) --after 1 'FAIL' $(COMPACT_DIR)/logs/pin_check_case.log
	@echo "the pin check fails on tests/cases/lef_compact_pins.py, as it must"

# The level's timing views must keep release 1.5's pins and arcs; its LEF is held by compact-pin-check
COMPACT_VIEWS_READ := $(foreach corner,$(VIEW_CORNERS),$(COMPACT_DIR)/handoff/wsched_$(corner).lib) $(COMPACT_DIR)/handoff/wsched_func.sdc
compact-views-compare:
	$(MAKE) $(COMPACT_VIEWS_READ) $(COMPACT_AS_LAYOUT) $(COMPACT_SHARED)
	python3 flow/compare_views.py --liberty-only $(LP_DIR)/handoff $(COMPACT_DIR)/handoff

# The same comparison must fail on views with a dropped arc
compact-views-compare-case:
	$(MAKE) $(COMPACT_VIEWS_READ) $(COMPACT_AS_LAYOUT) $(COMPACT_SHARED)
	@rm -rf $(COMPACT_DIR)/views_case && mkdir -p $(COMPACT_DIR)/views_case
	@python3 tests/cases/handoff_bad_views.py $(COMPACT_DIR)/handoff $(COMPACT_DIR)/views_case
	@if python3 flow/compare_views.py --liberty-only $(LP_DIR)/handoff $(COMPACT_DIR)/views_case > $(COMPACT_DIR)/views_case/compare.log 2>&1; then \
	  echo "compact-views-compare passed damaged views"; exit 1; fi
	@grep -q "FAIL .*wsched_slow.lib differs from .* in its pins or arcs: 2 missing" $(COMPACT_DIR)/views_case/compare.log || \
	  { tail -5 $(COMPACT_DIR)/views_case/compare.log; echo "compact-views-compare missed the dropped arcs"; exit 1; }
	@$(CAUGHT) 'FAIL' $(COMPACT_DIR)/views_case/compare.log
	@echo "compact-views-compare fails on tests/cases/handoff_bad_views.py, as it must"

# Worst output transition at the largest load of the slow views, the level's beside release 1.5's,
# and the port nets with a cell more than 40 um from their pin
.PHONY: compact-ports compact-ports-case
compact-ports:
	$(MAKE) $(COMPACT_DIR)/handoff/wsched_slow.lib $(COMPACT_AS_LAYOUT) $(COMPACT_SHARED)
	@python3 flow/output_transitions.py $(LP_DIR)/handoff/wsched_slow.lib
	@python3 flow/output_transitions.py $(COMPACT_DIR)/handoff/wsched_slow.lib
	@python3 flow/port_distance.py $(LP_DIR)/final.def
	@python3 flow/port_distance.py $(COMPACT_DIR)/final.def

# Both scripts must stop on a file without what they read
compact-ports-case:
	@mkdir -p $(COMPACT_DIR)/ports_case
	@head -c 2000 $(COMPACT_DIR)/final.def > $(COMPACT_DIR)/ports_case/cut.def
	@if python3 flow/port_distance.py $(COMPACT_DIR)/ports_case/cut.def > $(COMPACT_DIR)/ports_case/distance.log 2>&1; then \
	  echo "port_distance.py passed a DEF cut short"; exit 1; fi
	@$(CAUGHT) 'FAIL' $(COMPACT_DIR)/ports_case/distance.log
	@head -c 2000 $(COMPACT_DIR)/handoff/wsched_slow.lib > $(COMPACT_DIR)/ports_case/cut.lib
	@if python3 flow/output_transitions.py $(COMPACT_DIR)/ports_case/cut.lib > $(COMPACT_DIR)/ports_case/transitions.log 2>&1; then \
	  echo "output_transitions.py passed a view cut short"; exit 1; fi
	@$(CAUGHT) 'FAIL' $(COMPACT_DIR)/ports_case/transitions.log
	@echo "both port scripts fail on files cut short, as they must"
