# Hand-off views of the lower-power level

LP_LEF := $(LP_DIR)/handoff/wsched.lef

.PHONY: lp-handoff lp-pin-check lp-pin-check-case lp-views-compare lp-views-compare-case

# The level's views in build/lp/handoff, read back as the shader core reads them, with the bad case
lp-handoff:
	$(MAKE) handoff-check handoff-check-case $(LP_AS_LAYOUT)

# Size and pins of the level's LEF against release 1.3's
lp-pin-check:
	$(MAKE) $(LP_LEF) $(LP_AS_LAYOUT)
	@mkdir -p $(LP_DIR)/logs
	@PIN_CHECK_LABEL='the level' python3 flow/pin_check.py $(RELEASE_LEF) $(LP_LEF) > $(LP_DIR)/logs/pin_check.log 2>&1; status=$$?; \
	  cat $(LP_DIR)/logs/pin_check.log; exit $$status

# The same check must fail on a copy of the level's LEF with dec_valid moved
lp-pin-check-case:
	$(MAKE) $(LP_LEF) $(LP_AS_LAYOUT)
	@mkdir -p $(LP_DIR)/logs $(LP_DIR)/pin_case
	@python3 tests/cases/lef_moved_pin.py $(LP_LEF) $(LP_DIR)/pin_case/wsched.lef
	@if PIN_CHECK_LABEL='the level' python3 flow/pin_check.py $(RELEASE_LEF) $(LP_DIR)/pin_case/wsched.lef > $(LP_DIR)/logs/pin_check_case.log 2>&1; then \
	  echo "the pin check passed a moved pin"; exit 1; fi
	@grep -q 'FAIL .* in their places' $(LP_DIR)/logs/pin_check_case.log && \
	  grep -q '^ *dec_valid: moved by (+0.144, +0.000) um' $(LP_DIR)/logs/pin_check_case.log || \
	  { cat $(LP_DIR)/logs/pin_check_case.log; echo "the pin check missed the moved dec_valid"; exit 1; }
	@$(CAUGHT) --after 1 'FAIL' $(LP_DIR)/logs/pin_check_case.log
	@echo "the pin check fails on tests/cases/lef_moved_pin.py, as it must"

# The level's timing views must keep release 1.3's pins and arcs; its LEF is held by lp-pin-check
LP_VIEWS_READ := $(foreach corner,$(VIEW_CORNERS),$(LP_DIR)/handoff/wsched_$(corner).lib) $(LP_DIR)/handoff/wsched_func.sdc
lp-views-compare:
	$(MAKE) $(LP_VIEWS_READ) $(LP_AS_LAYOUT)
	python3 flow/compare_views.py --liberty-only $(ECO2_DIR)/handoff $(LP_DIR)/handoff

# The same comparison must fail on views with a dropped arc
lp-views-compare-case:
	$(MAKE) $(LP_VIEWS_READ) $(LP_AS_LAYOUT)
	@rm -rf $(LP_DIR)/views_case && mkdir -p $(LP_DIR)/views_case
	@python3 tests/cases/handoff_bad_views.py $(LP_DIR)/handoff $(LP_DIR)/views_case
	@if python3 flow/compare_views.py --liberty-only $(ECO2_DIR)/handoff $(LP_DIR)/views_case > $(LP_DIR)/views_case/compare.log 2>&1; then \
	  echo "lp-views-compare passed damaged views"; exit 1; fi
	@grep -q "FAIL .*wsched_slow.lib differs from .* in its pins or arcs: 2 missing" $(LP_DIR)/views_case/compare.log || \
	  { tail -5 $(LP_DIR)/views_case/compare.log; echo "lp-views-compare missed the dropped arcs"; exit 1; }
	@$(CAUGHT) 'FAIL' $(LP_DIR)/views_case/compare.log
	@echo "lp-views-compare fails on tests/cases/handoff_bad_views.py, as it must"
