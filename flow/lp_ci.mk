# CI of the lower-power level

.PHONY: lp-flow-ci lp-function lp-early lp-ci

# Flow checks of the level's placed design, in both modes
$(LP_DIR)/ci_%.ok: $(LP_DIR)/place.odb flow/ci_checks.tcl $(SDC_FILES)
	$(LP_ENV) CHECK_MODE=$* CHECK_STAGE=place $(LP_LAYOUT_RUN) flow/ci_checks.tcl > $(LP_DIR)/logs/ci_$*.log 2>&1 || { grep 'FAIL\|Error' $(LP_DIR)/logs/ci_$*.log | head -40; exit 1; }
	@grep '^ci: ' $(LP_DIR)/logs/ci_$*.log
	@touch $@

# Synthesis through global placement, with the checks that stop a landing
lp-flow-ci: $(LP_DIR)/ci_func.ok $(LP_DIR)/ci_shift.ok lp-check-floorplan lp-check-floorplan-case lp-timing

# Specification checks and testbench of the level's sources
lp-function: $(LP_SRC)/design.json
	$(LP_PINNED) $(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench -j $(LP_THREADS) --out $(BUILD)/signoff/lp-function

# Early sign-off of the level's placed DEF
lp-early: $(LP_DIR)/place.odb
	$(LP_PINNED) $(SIGNOFF) run $(LP_CONFIG) --early $(LP_DIR)/place.def --out $(LP_DIR)/early -j $(LP_THREADS)

# The level's CI steps one after another, each timed; release 1.3's patched sources must exist
# already (make eco2-src), and are not remade here
LP_CI_STEPS := lp-function lp-flow-ci lp-equivalence lp-equivalence-case lp-early
lp-ci: SHELL := /bin/bash
lp-ci:
	@total=$$(date +%s); status=0; \
	  for step in $(LP_CI_STEPS); do start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step $(LP_SHARED) 2>&1 | sed -u "s/^/lp:   /"; \
	    result=$${PIPESTATUS[0]}; [ $$result = 0 ] || status=1; \
	    echo "lp:   $$step $$([ $$result = 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s"; done; \
	  echo "lp:   ci steps $$([ $$status = 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - total )) s on cores $(LP_CPUS)"; \
	  exit $$status
