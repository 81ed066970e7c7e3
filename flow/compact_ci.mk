# CI of the compact level

.PHONY: compact-flow-ci compact-function compact-early compact-bumps-place compact-ci

# Flow checks of the level's placed design, in both modes
$(COMPACT_DIR)/ci_%.ok: $(COMPACT_DIR)/place.odb flow/ci_checks.tcl $(SDC_FILES)
	$(COMPACT_ENV) CHECK_MODE=$* CHECK_STAGE=place $(COMPACT_LAYOUT_RUN) flow/ci_checks.tcl > $(COMPACT_DIR)/logs/ci_$*.log 2>&1 \
	  || { grep 'FAIL\|Error' $(COMPACT_DIR)/logs/ci_$*.log | head -40; exit 1; }
	@grep '^ci: ' $(COMPACT_DIR)/logs/ci_$*.log
	@touch $@

# Bump sites of the placed level's grid, against the feed points of its sign-off configuration
compact-bumps-place: $(COMPACT_DIR)/place.odb flow/bump_sources.tcl
	@mkdir -p $(COMPACT_DIR)/bumps_place
	$(COMPACT_ENV) CHECK_STAGE=place BUMP_DIR=$(COMPACT_DIR)/bumps_place $(COMPACT_LAYOUT_RUN) flow/bump_sources.tcl \
	  > $(COMPACT_DIR)/logs/bumps_place.log 2>&1 || { tail -5 $(COMPACT_DIR)/logs/bumps_place.log; exit 1; }
	@grep '^bump: [0-9]' $(COMPACT_DIR)/logs/bumps_place.log
	@if sed 1d $(COMPACT_DIR)/bumps_place/bump_sources.toml | grep -vxFf $(COMPACT_CONFIG) | grep -q .; then \
	  echo "bumps: $(COMPACT_CONFIG) lists other feed points than the placed level's straps"; exit 1; fi
	@echo "bumps: $(COMPACT_CONFIG) lists the feed points of the placed level"

# Synthesis through global placement, with the checks that stop a landing
compact-flow-ci: $(COMPACT_DIR)/ci_func.ok $(COMPACT_DIR)/ci_shift.ok compact-check-floorplan compact-check-floorplan-case \
  compact-bumps-place compact-timing

# Specification checks of the level's configuration
compact-function: $(LP_SRC)/design.json
	$(COMPACT_PINNED) $(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design -j $(COMPACT_THREADS) --out $(BUILD)/signoff/compact-function

# Early sign-off of the level's placed DEF
compact-early: $(COMPACT_DIR)/place.odb
	$(COMPACT_PINNED) $(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT_DIR)/place.def --out $(COMPACT_DIR)/early -j $(COMPACT_THREADS)

# The level's CI steps one after another, each timed; release 1.5's patched sources must exist
# already (make lp-src), and are not remade here
COMPACT_CI_STEPS := compact-function compact-flow-ci compact-equivalence compact-equivalence-case compact-early
compact-ci: SHELL := /bin/bash
compact-ci:
	@total=$$(date +%s); status=0; \
	  for step in $(COMPACT_CI_STEPS); do start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step $(COMPACT_SHARED) 2>&1 | sed -u "s/^/compact: /"; \
	    result=$${PIPESTATUS[0]}; [ $$result = 0 ] || status=1; \
	    echo "compact: $$step $$([ $$result = 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s"; done; \
	  echo "compact: ci steps $$([ $$status = 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - total )) s on cores $(COMPACT_CPUS)"; \
	  exit $$status
