# Checks of the 950 MHz grade

# The final-floorplan check in the grade's form
FAST_CHECK_ENV = $(FAST_ENV) CHECK_GRADE=fast
FAST_LEF      := $(FAST_DIR)/handoff/wsched.lef
RELEASE_LEF   := $(ECO2_DIR)/handoff/wsched.lef

.PHONY: fast-check-final fast-check-final-case fast-check-final-scan-case fast-scan-sim fast-scan-sim-case \
  fast-clocks fast-clock-case fast-bumps-current fast-check-floorplan fast-check-floorplan-case \
  fast-pin-check fast-pin-check-case

# Outline, utilization, SLVT share, macros and chains of the routed grade
fast-check-final:
	$(MAKE) check-final $(FAST_AS_LAYOUT)
	@grep "is release 1.3's" $(FAST_DIR)/logs/check_final.log

# The grade's form must fail on a die and a core off release 1.3's sizes
fast-check-final-case: $(FAST_DIR)/final.odb
	@mkdir -p $(FAST_DIR)/logs
	@if $(FAST_CHECK_ENV) CHECK_STAGE=final CHECK_CASE=tests/cases/final_bad_outline.tcl $(LAYOUT_RUN) flow/check_floorplan.tcl \
	  > $(FAST_DIR)/logs/check_final_outline_case.log 2>&1; then echo "check-final passed a grade off release 1.3's sizes"; exit 1; fi
	@for expected in "core 202.500 x 134.730 um is release 1.3's" "die 208.983 x 139.322 um is release 1.3's"; do \
	  grep -q "FAIL  $$expected" $(FAST_DIR)/logs/check_final_outline_case.log || { echo "check-final missed: $$expected"; exit 1; }; done
	@$(CAUGHT) 'FAIL' $(FAST_DIR)/logs/check_final_outline_case.log
	@echo "check-final fails on tests/cases/final_bad_outline.tcl in the grade's form, as it must"

fast-check-final-scan-case:
	$(MAKE) check-final-scan-case $(FAST_AS_LAYOUT)

# Shift simulation of the grade's chains, and its bad case
fast-scan-sim:
	$(MAKE) scan-sim $(FAST_AS_LAYOUT)

fast-scan-sim-case:
	$(MAKE) scan-sim-case $(FAST_AS_LAYOUT)

# Insertion delay and skew of the grade's trees, and the bad case
fast-clocks:
	$(MAKE) clocks $(FAST_AS_LAYOUT)

fast-clock-case:
	$(MAKE) clock-case $(FAST_AS_LAYOUT)

# Feed points of the grade's straps against the shared configuration
fast-bumps-current:
	$(MAKE) bumps-current $(FAST_AS_LAYOUT)

# Floorplan and scan targets of the placed grade
fast-check-floorplan: $(FAST_DIR)/place.odb
	$(FAST_CHECK_ENV) CHECK_STAGE=place $(LAYOUT_RUN) flow/check_floorplan.tcl

# The same check must fail on a damaged copy
fast-check-floorplan-case: $(FAST_DIR)/place.odb
	@mkdir -p $(FAST_DIR)/logs
	@if $(FAST_CHECK_ENV) CHECK_STAGE=place CHECK_CASE=tests/cases/floorplan_bad_sensor.tcl $(LAYOUT_RUN) flow/check_floorplan.tcl \
	  > $(FAST_DIR)/logs/check_floorplan_case.log 2>&1; then echo "check-floorplan passed a bad floorplan"; exit 1; fi
	@grep -q 'FAIL  sensor centre at' $(FAST_DIR)/logs/check_floorplan_case.log
	@$(CAUGHT) 'FAIL' $(FAST_DIR)/logs/check_floorplan_case.log
	@echo "check-floorplan fails on tests/cases/floorplan_bad_sensor.tcl in the grade's form, as it must"

# Size and pins of the grade's LEF against release 1.3's
# Only the abstract is made here. The other views wait for the grade's sign-off parasitics.
fast-pin-check:
	$(MAKE) $(FAST_LEF) $(FAST_AS_LAYOUT)
	@mkdir -p $(FAST_DIR)/logs
	@python3 flow/pin_check.py $(RELEASE_LEF) $(FAST_LEF) > $(FAST_DIR)/logs/pin_check.log 2>&1; status=$$?; \
	  cat $(FAST_DIR)/logs/pin_check.log; exit $$status

# The same check must fail on a copy of the grade's LEF with dec_valid moved
fast-pin-check-case:
	$(MAKE) $(FAST_LEF) $(FAST_AS_LAYOUT)
	@mkdir -p $(FAST_DIR)/logs $(FAST_DIR)/pin_case
	@python3 tests/cases/lef_moved_pin.py $(FAST_LEF) $(FAST_DIR)/pin_case/wsched.lef
	@if python3 flow/pin_check.py $(RELEASE_LEF) $(FAST_DIR)/pin_case/wsched.lef > $(FAST_DIR)/logs/pin_check_case.log 2>&1; then \
	  echo "the pin check passed a moved pin"; exit 1; fi
	@grep -q 'FAIL .* in their places' $(FAST_DIR)/logs/pin_check_case.log && \
	  grep -q '^ *dec_valid: moved by (+0.144, +0.000) um' $(FAST_DIR)/logs/pin_check_case.log || \
	  { cat $(FAST_DIR)/logs/pin_check_case.log; echo "the pin check missed the moved dec_valid"; exit 1; }
	@$(CAUGHT) --after 1 'FAIL' $(FAST_DIR)/logs/pin_check_case.log
	@echo "the pin check fails on tests/cases/lef_moved_pin.py, as it must"

# The grade's GDS must be release 1.4's
RELEASE_1_4_GDS_MD5 := 58d01a0992e67a00f4f69d7534ad4a87

.PHONY: fast-gds-check fast-gds-check-case
fast-gds-check: $(FAST_DIR)/final.gds
	@sum=$$(md5sum < $< | cut -d' ' -f1); echo "fast: GDS md5 $$sum, release 1.4 $(RELEASE_1_4_GDS_MD5)"; \
	  test "$$sum" = "$(RELEASE_1_4_GDS_MD5)" || { echo "fast: FAIL the rebuilt GDS differs from release 1.4's"; exit 1; }

# The same comparison must fail on a GDS with one byte changed
fast-gds-check-case: $(FAST_DIR)/final.gds
	@mkdir -p $(FAST_DIR)/case14
	@cp $< $(FAST_DIR)/case14/final.gds && printf '\001' | dd of=$(FAST_DIR)/case14/final.gds bs=1 seek=4096 conv=notrunc status=none
	@if $(MAKE) --no-print-directory fast-gds-check FAST_DIR=$(FAST_DIR)/case14 -o $(FAST_DIR)/case14/final.gds > $(FAST_DIR)/case14/fast_gds.log 2>&1; then \
	  echo "fast-gds-check passed a changed GDS"; exit 1; fi
	@$(CAUGHT) 'FAIL' $(FAST_DIR)/case14/fast_gds.log
	@echo "fast-gds-check fails on a GDS with one byte changed, as it must"
