# Four-state reset check of the compact level

# The level's RTL is release 1.5's, which lp-xcheck runs, so only its routed netlist is run here.
COMPACT_XCHECK_DIR     = $(COMPACT_DIR)/xcheck
COMPACT_XCHECK_NETLIST = $(COMPACT_XCHECK_DIR)/views/wsched.v

.PHONY: compact-xcheck compact-xcheck-case

# Simulate on the level's cores
compact-xcheck compact-xcheck-case: XCHECK_CPUS = $(COMPACT_CPUS)

# The level's routed netlist as the hand-off writes it
compact-xcheck:
	@$(MAKE) --no-print-directory $(COMPACT_AS_LAYOUT) VIEW_DIR=$(COMPACT_XCHECK_DIR)/views $(COMPACT_XCHECK_NETLIST) $(COMPACT_SHARED)
	@$(MAKE) --no-print-directory xcheck-netlist XCHECK_DIR=$(COMPACT_XCHECK_DIR) NETLIST=$(COMPACT_XCHECK_NETLIST) XCHECK_CPUS=$(XCHECK_CPUS)

# The check must fail on the level's routed netlist with the fetch start flags' D pins open
compact-xcheck-case: compact-xcheck
	@rm -rf $(COMPACT_XCHECK_DIR)/netlist_case && mkdir -p $(COMPACT_XCHECK_DIR)/netlist_case
	@sed -f $(FAST_XCHECK_OPEN_CASE) $(COMPACT_XCHECK_NETLIST) > $(COMPACT_XCHECK_DIR)/netlist_case/wsched.v
	@opened=$$(grep -c '^ *\.D()' $(COMPACT_XCHECK_DIR)/netlist_case/wsched.v); \
	  [ "$$opened" -gt 0 ] || { echo "xcheck: $(FAST_XCHECK_OPEN_CASE) changed nothing in $(COMPACT_XCHECK_NETLIST)"; exit 1; }; \
	  echo "xcheck: $$opened flop inputs opened by $(FAST_XCHECK_OPEN_CASE)"
	@sed 's|^$(COMPACT_XCHECK_NETLIST)$$|$(COMPACT_XCHECK_DIR)/netlist_case/wsched.v|' $(COMPACT_XCHECK_DIR)/netlist/files.f \
	  > $(COMPACT_XCHECK_DIR)/netlist_case/files.f
	@grep -qx '$(COMPACT_XCHECK_DIR)/netlist_case/wsched.v' $(COMPACT_XCHECK_DIR)/netlist_case/files.f || \
	  { echo "xcheck: no netlist to replace in $(COMPACT_XCHECK_DIR)/netlist/files.f"; exit 1; }
	@echo "xcheck: the level's netlist with $(FAST_XCHECK_OPEN_CASE), log in $(COMPACT_XCHECK_DIR)/netlist_case/xcheck.log"
	@$(call xcheck_sim,$(COMPACT_XCHECK_DIR)/netlist_case,-DNETLIST -nospecify,case)
	@if $(call xcheck_passed,$(COMPACT_XCHECK_DIR)/netlist_case); then echo "xcheck: passed $(FAST_XCHECK_OPEN_CASE)"; exit 1; fi
	@[ "$$(cat $(COMPACT_XCHECK_DIR)/netlist_case/status)" != 0 ] || { echo "xcheck: the bad netlist failed checks but exited 0"; exit 1; }
	@grep -q '^FAIL  power-on reset: unknown .* fetch_valid' $(COMPACT_XCHECK_DIR)/netlist_case/xcheck.log || \
	  { echo "xcheck: the bad netlist failed, but not on fetch_valid after the power-on reset"; exit 1; }

	@echo "xcheck: good case: netlist $$(tail -1 $(COMPACT_XCHECK_DIR)/netlist/xcheck.log)"
	@echo "xcheck: bad netlist ($(FAST_XCHECK_OPEN_CASE)): $$(tail -1 $(COMPACT_XCHECK_DIR)/netlist_case/xcheck.log), as it must"
