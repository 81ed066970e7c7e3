# Four-state reset check of the lower-power level
# The level's variables come from flow/lp.mk, which is read later, so they are used in recipes only.
# Its RTL holds the macro clock gate cell, so the RTL runs take that cell's model too.

LP_XCHECK_DIR     = $(LP_DIR)/xcheck
LP_XCHECK_RTL     = python3 -c 'import json; print(" ".join(json.load(open("$(LP_SRC)/design.json"))["files"]))'
LP_XCHECK_NETLIST = $(LP_XCHECK_DIR)/views/wsched.v
LP_XCHECK_GATES   := tb/icg_cell_model.sv tb/icg_macro_cell_model.sv

.PHONY: lp-xcheck lp-xcheck-case

# The level's RTL, then its routed netlist as the hand-off writes it
lp-xcheck:
	@$(MAKE) --no-print-directory lp-src $(LP_SHARED)
	@rm -rf $(LP_XCHECK_DIR)/rtl && mkdir -p $(LP_XCHECK_DIR)/rtl
	@printf '%s\n' $(XCHECK_MODELS) $(LP_XCHECK_GATES) $$($(LP_XCHECK_RTL)) tb/wsched_xcheck_tb.sv > $(LP_XCHECK_DIR)/rtl/files.f
	@echo "xcheck: the level's RTL, log in $(LP_XCHECK_DIR)/rtl/xcheck.log"
	@$(call xcheck_sim,$(LP_XCHECK_DIR)/rtl,)
	@if $(call xcheck_passed,$(LP_XCHECK_DIR)/rtl); then echo "xcheck: the level's RTL passed"; \
	  else echo "xcheck: the level's RTL FAILED"; exit 1; fi
	@$(MAKE) --no-print-directory $(LP_AS_LAYOUT) VIEW_DIR=$(LP_XCHECK_DIR)/views $(LP_XCHECK_NETLIST) $(LP_SHARED)
	@$(MAKE) --no-print-directory xcheck-netlist XCHECK_DIR=$(LP_XCHECK_DIR) NETLIST=$(LP_XCHECK_NETLIST)

# The check must fail on the level's RTL with a register left without reset, and on its routed
# netlist with the same flops' D pins open
lp-xcheck-case: lp-xcheck
	@rm -rf $(LP_XCHECK_DIR)/case && mkdir -p $(LP_XCHECK_DIR)/case
	@cp -r $(LP_SRC)/rtl $(LP_XCHECK_DIR)/case/
	@patch -d $(LP_XCHECK_DIR)/case -p1 --batch --forward --quiet < $(XCHECK_CASE) || \
	  { echo "xcheck: $(XCHECK_CASE) does not apply to the level's RTL"; exit 1; }
	@printf '%s\n' $(XCHECK_MODELS) $(LP_XCHECK_GATES) \
	  $$($(LP_XCHECK_RTL) | tr ' ' '\n' | sed 's|^$(LP_SRC)/|$(LP_XCHECK_DIR)/case/|') \
	  tb/wsched_xcheck_tb.sv > $(LP_XCHECK_DIR)/case/files.f
	@echo "xcheck: the level's RTL with $(XCHECK_CASE), log in $(LP_XCHECK_DIR)/case/xcheck.log"
	@$(call xcheck_sim,$(LP_XCHECK_DIR)/case,,case)
	@if $(call xcheck_passed,$(LP_XCHECK_DIR)/case); then echo "xcheck: passed $(XCHECK_CASE)"; exit 1; fi
	@[ "$$(cat $(LP_XCHECK_DIR)/case/status)" != 0 ] || { echo "xcheck: the bad RTL failed checks but exited 0"; exit 1; }
	@grep -q '^FAIL  power-on reset: unknown .* fetch_valid' $(LP_XCHECK_DIR)/case/xcheck.log || \
	  { echo "xcheck: the bad RTL failed, but not on fetch_valid after the power-on reset"; exit 1; }

	@rm -rf $(LP_XCHECK_DIR)/netlist_case && mkdir -p $(LP_XCHECK_DIR)/netlist_case
	@sed -f $(FAST_XCHECK_OPEN_CASE) $(LP_XCHECK_NETLIST) > $(LP_XCHECK_DIR)/netlist_case/wsched.v
	@opened=$$(grep -c '^ *\.D()' $(LP_XCHECK_DIR)/netlist_case/wsched.v); \
	  [ "$$opened" -gt 0 ] || { echo "xcheck: $(FAST_XCHECK_OPEN_CASE) changed nothing in $(LP_XCHECK_NETLIST)"; exit 1; }; \
	  echo "xcheck: $$opened flop inputs opened by $(FAST_XCHECK_OPEN_CASE)"
	@sed 's|^$(LP_XCHECK_NETLIST)$$|$(LP_XCHECK_DIR)/netlist_case/wsched.v|' $(LP_XCHECK_DIR)/netlist/files.f \
	  > $(LP_XCHECK_DIR)/netlist_case/files.f
	@grep -qx '$(LP_XCHECK_DIR)/netlist_case/wsched.v' $(LP_XCHECK_DIR)/netlist_case/files.f || \
	  { echo "xcheck: no netlist to replace in $(LP_XCHECK_DIR)/netlist/files.f"; exit 1; }
	@echo "xcheck: the level's netlist with $(FAST_XCHECK_OPEN_CASE), log in $(LP_XCHECK_DIR)/netlist_case/xcheck.log"
	@$(call xcheck_sim,$(LP_XCHECK_DIR)/netlist_case,-DNETLIST -nospecify,case)
	@if $(call xcheck_passed,$(LP_XCHECK_DIR)/netlist_case); then echo "xcheck: passed $(FAST_XCHECK_OPEN_CASE)"; exit 1; fi
	@[ "$$(cat $(LP_XCHECK_DIR)/netlist_case/status)" != 0 ] || { echo "xcheck: the bad netlist failed checks but exited 0"; exit 1; }
	@grep -q '^FAIL  power-on reset: unknown .* fetch_valid' $(LP_XCHECK_DIR)/netlist_case/xcheck.log || \
	  { echo "xcheck: the bad netlist failed, but not on fetch_valid after the power-on reset"; exit 1; }

	@echo "xcheck: good cases: RTL $$(tail -1 $(LP_XCHECK_DIR)/rtl/xcheck.log), netlist $$(tail -1 $(LP_XCHECK_DIR)/netlist/xcheck.log)"
	@echo "xcheck: bad RTL ($(XCHECK_CASE)): $$(tail -1 $(LP_XCHECK_DIR)/case/xcheck.log), as it must"
	@echo "xcheck: bad netlist ($(FAST_XCHECK_OPEN_CASE)): $$(tail -1 $(LP_XCHECK_DIR)/netlist_case/xcheck.log), as it must"
