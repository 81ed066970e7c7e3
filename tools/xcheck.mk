# Four-state reset check

XCHECK_SIMULATOR ?= poppy
XCHECK_THREADS   ?= 2
XCHECK_CPUS      ?= 12-13
XCHECK_DIR       := build/xcheck
XCHECK_TOP       := wsched_xcheck_tb
XCHECK_CASE      := tests/cases/xcheck_fetch_started_no_reset.patch
XCHECK_CELL_DIR  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

XCHECK_MODELS := tb/sensor_bench_pkg.sv views/droop_temp_sensor_model.sv \
                 views/fakeregfile_64x64_model.v views/fakeram_256x64_model.v
XCHECK_RTL     = $(shell grep -v '^\s*\(#\|$$\)' rtl/files.f)
XCHECK_CELLS   = $(sort $(wildcard $(XCHECK_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(XCHECK_CELL_DIR)/empty.v

# Four states from X, one simulation thread, both pinned
XCHECK_RUN = taskset -c $(XCHECK_CPUS) $(XCHECK_SIMULATOR) sim --top $(XCHECK_TOP) --seed 1 \
  --threads 1 --build-threads $(XCHECK_THREADS)

# Run the bench on DIR/files.f with more OPTIONS, and show its log, or with CASE set only the
# checks that the bad case fails
# A log without its summary line counts as a failure.
# $(call xcheck_sim,DIR,OPTIONS[,CASE])
xcheck_sim = $(XCHECK_RUN) $(2) -f $(1)/files.f > $(1)/xcheck.log 2> $(1)/stderr.log; \
  echo $$? > $(1)/status; \
  $(if $(3),$(CAUGHT) '^FAIL' $(1)/xcheck.log,cat $(1)/xcheck.log); \
  if ! tail -1 $(1)/xcheck.log | grep -Eq '^[0-9]+ passed, [0-9]+ failed$$'; then \
    echo "xcheck: the run in $(1) ended without its summary line"; tail -20 $(1)/stderr.log; fi

# Pass on exit 0 with no failed check
xcheck_passed = [ "$$(cat $(1)/status)" = 0 ] && tail -1 $(1)/xcheck.log | grep -Eq '^[0-9]+ passed, 0 failed$$'

.PHONY: xcheck xcheck-netlist xcheck-case

# RTL with the testbench's clock gate model
xcheck:
	@rm -rf $(XCHECK_DIR)/rtl && mkdir -p $(XCHECK_DIR)/rtl
	@printf '%s\n' $(XCHECK_MODELS) tb/icg_cell_model.sv $(XCHECK_RTL) tb/wsched_xcheck_tb.sv > $(XCHECK_DIR)/rtl/files.f
	@echo "xcheck: RTL, log in $(XCHECK_DIR)/rtl/xcheck.log"
	@$(call xcheck_sim,$(XCHECK_DIR)/rtl,)
	@if $(call xcheck_passed,$(XCHECK_DIR)/rtl); then echo "xcheck: RTL passed"; \
	  else echo "xcheck: RTL FAILED"; exit 1; fi

# Cell models for the LVT and SLVT cells
# The kit has models of its RVT cells only. The other threshold voltages have the same logic, so
# a copy renames the cells, and the table primitives are left to the RVT files, which come first.
$(XCHECK_DIR)/cells/asap7_%.v: $(XCHECK_CELLS)
	@[ -d $(XCHECK_CELL_DIR) ] || { echo "xcheck: no cell models in $(XCHECK_CELL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@cat $(filter-out %/empty.v,$^) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.part
	@grep -q '^module DFFHQNx1_ASAP7_75t_$* ' $@.part || { echo "xcheck: no flop model in $@"; exit 1; }
	@mv $@.part $@

# Netlist with the kit's cell models, without timing
xcheck-netlist: $(XCHECK_DIR)/cells/asap7_L.v $(XCHECK_DIR)/cells/asap7_SL.v
	@[ -n "$(NETLIST)" ] || { echo "xcheck: name the netlist, for example NETLIST=build/synth/wsched.v"; exit 1; }
	@[ -f "$(NETLIST)" ] || { echo "xcheck: no netlist at $(NETLIST)"; exit 1; }
	@rm -rf $(XCHECK_DIR)/netlist && mkdir -p $(XCHECK_DIR)/netlist
	@printf '%s\n' $(XCHECK_MODELS) $(XCHECK_CELLS) $^ $(NETLIST) tb/wsched_xcheck_tb.sv > $(XCHECK_DIR)/netlist/files.f
	@echo "xcheck: netlist $(NETLIST), log in $(XCHECK_DIR)/netlist/xcheck.log"
	@$(call xcheck_sim,$(XCHECK_DIR)/netlist,-DNETLIST -nospecify)
	@if $(call xcheck_passed,$(XCHECK_DIR)/netlist); then echo "xcheck: netlist $(NETLIST) passed"; \
	  else echo "xcheck: netlist $(NETLIST) FAILED"; exit 1; fi

# The check must fail on a copy of the RTL with a register left without reset
xcheck-case: xcheck
	@rm -rf $(XCHECK_DIR)/case && mkdir -p $(XCHECK_DIR)/case
	@cp -r rtl $(XCHECK_DIR)/case/
	@patch -d $(XCHECK_DIR)/case -p1 --batch --forward --quiet < $(XCHECK_CASE) || \
	  { echo "xcheck: $(XCHECK_CASE) does not apply to the RTL"; exit 1; }
	@printf '%s\n' $(XCHECK_MODELS) tb/icg_cell_model.sv $(addprefix $(XCHECK_DIR)/case/,$(XCHECK_RTL)) \
	  tb/wsched_xcheck_tb.sv > $(XCHECK_DIR)/case/files.f
	@echo "xcheck: RTL with $(XCHECK_CASE), log in $(XCHECK_DIR)/case/xcheck.log"
	@$(call xcheck_sim,$(XCHECK_DIR)/case,,case)
	@if $(call xcheck_passed,$(XCHECK_DIR)/case); then echo "xcheck: passed $(XCHECK_CASE)"; exit 1; fi
	@[ "$$(cat $(XCHECK_DIR)/case/status)" != 0 ] || { echo "xcheck: the bad case failed checks but exited 0"; exit 1; }
	@grep -q '^FAIL  power-on reset: unknown .* fetch_valid' $(XCHECK_DIR)/case/xcheck.log || \
	  { echo "xcheck: the bad case failed, but not on fetch_valid after the power-on reset"; exit 1; }
	@echo "xcheck: good case (RTL): $$(tail -1 $(XCHECK_DIR)/rtl/xcheck.log)"
	@echo "xcheck: bad case ($(XCHECK_CASE)): $$(tail -1 $(XCHECK_DIR)/case/xcheck.log), as it must"

# ---- the 950 MHz grade ----
# The grade's variables come from flow/fast.mk, which is read later, so they are used in recipes only.
FAST_XCHECK_DIR       = $(FAST_DIR)/xcheck
FAST_XCHECK_RTL       = python3 -c 'import json; print(" ".join(json.load(open("$(FAST_SRC)/design.json"))["files"]))'
FAST_XCHECK_VIEWS     = $(FAST_XCHECK_DIR)/views
FAST_XCHECK_NETLIST   = $(FAST_XCHECK_VIEWS)/wsched.v
FAST_XCHECK_OPEN_CASE := tests/cases/xcheck_netlist_fetch_started_open.sed

.PHONY: fast-xcheck fast-xcheck-case

# The grade's RTL, then its routed netlist as the hand-off writes it
fast-xcheck:
	@$(MAKE) --no-print-directory fast-src
	@$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(FAST_XCHECK_DIR) XCHECK_RTL="$$($(FAST_XCHECK_RTL))"
	@$(MAKE) --no-print-directory $(FAST_AS_LAYOUT) VIEW_DIR=$(FAST_XCHECK_VIEWS) $(FAST_XCHECK_NETLIST)
	@$(MAKE) --no-print-directory xcheck-netlist XCHECK_DIR=$(FAST_XCHECK_DIR) NETLIST=$(FAST_XCHECK_NETLIST)

# The check must fail on the grade's RTL with a register left without reset, and on its routed
# netlist with the same flops' D pins open
fast-xcheck-case: fast-xcheck
	@rm -rf $(FAST_XCHECK_DIR)/case && mkdir -p $(FAST_XCHECK_DIR)/case
	@cp -r $(FAST_SRC)/rtl $(FAST_XCHECK_DIR)/case/
	@patch -d $(FAST_XCHECK_DIR)/case -p1 --batch --forward --quiet < $(XCHECK_CASE) || \
	  { echo "xcheck: $(XCHECK_CASE) does not apply to the grade's RTL"; exit 1; }
	@printf '%s\n' $(XCHECK_MODELS) tb/icg_cell_model.sv \
	  $$($(FAST_XCHECK_RTL) | tr ' ' '\n' | sed 's|^$(FAST_SRC)/|$(FAST_XCHECK_DIR)/case/|') \
	  tb/wsched_xcheck_tb.sv > $(FAST_XCHECK_DIR)/case/files.f
	@echo "xcheck: the grade's RTL with $(XCHECK_CASE), log in $(FAST_XCHECK_DIR)/case/xcheck.log"
	@$(call xcheck_sim,$(FAST_XCHECK_DIR)/case,,case)
	@if $(call xcheck_passed,$(FAST_XCHECK_DIR)/case); then echo "xcheck: passed $(XCHECK_CASE)"; exit 1; fi
	@[ "$$(cat $(FAST_XCHECK_DIR)/case/status)" != 0 ] || { echo "xcheck: the bad RTL failed checks but exited 0"; exit 1; }
	@grep -q '^FAIL  power-on reset: unknown .* fetch_valid' $(FAST_XCHECK_DIR)/case/xcheck.log || \
	  { echo "xcheck: the bad RTL failed, but not on fetch_valid after the power-on reset"; exit 1; }

	@rm -rf $(FAST_XCHECK_DIR)/netlist_case && mkdir -p $(FAST_XCHECK_DIR)/netlist_case
	@sed -f $(FAST_XCHECK_OPEN_CASE) $(FAST_XCHECK_NETLIST) > $(FAST_XCHECK_DIR)/netlist_case/wsched.v
	@opened=$$(grep -c '^ *\.D()' $(FAST_XCHECK_DIR)/netlist_case/wsched.v); \
	  [ "$$opened" -gt 0 ] || { echo "xcheck: $(FAST_XCHECK_OPEN_CASE) changed nothing in $(FAST_XCHECK_NETLIST)"; exit 1; }; \
	  echo "xcheck: $$opened flop inputs opened by $(FAST_XCHECK_OPEN_CASE)"
	@sed 's|^$(FAST_XCHECK_NETLIST)$$|$(FAST_XCHECK_DIR)/netlist_case/wsched.v|' $(FAST_XCHECK_DIR)/netlist/files.f \
	  > $(FAST_XCHECK_DIR)/netlist_case/files.f
	@grep -qx '$(FAST_XCHECK_DIR)/netlist_case/wsched.v' $(FAST_XCHECK_DIR)/netlist_case/files.f || \
	  { echo "xcheck: no netlist to replace in $(FAST_XCHECK_DIR)/netlist/files.f"; exit 1; }
	@echo "xcheck: the grade's netlist with $(FAST_XCHECK_OPEN_CASE), log in $(FAST_XCHECK_DIR)/netlist_case/xcheck.log"
	@$(call xcheck_sim,$(FAST_XCHECK_DIR)/netlist_case,-DNETLIST -nospecify,case)
	@if $(call xcheck_passed,$(FAST_XCHECK_DIR)/netlist_case); then echo "xcheck: passed $(FAST_XCHECK_OPEN_CASE)"; exit 1; fi
	@[ "$$(cat $(FAST_XCHECK_DIR)/netlist_case/status)" != 0 ] || { echo "xcheck: the bad netlist failed checks but exited 0"; exit 1; }
	@grep -q '^FAIL  power-on reset: unknown .* fetch_valid' $(FAST_XCHECK_DIR)/netlist_case/xcheck.log || \
	  { echo "xcheck: the bad netlist failed, but not on fetch_valid after the power-on reset"; exit 1; }

	@echo "xcheck: good cases: RTL $$(tail -1 $(FAST_XCHECK_DIR)/rtl/xcheck.log), netlist $$(tail -1 $(FAST_XCHECK_DIR)/netlist/xcheck.log)"
	@echo "xcheck: bad RTL ($(XCHECK_CASE)): $$(tail -1 $(FAST_XCHECK_DIR)/case/xcheck.log), as it must"
	@echo "xcheck: bad netlist ($(FAST_XCHECK_OPEN_CASE)): $$(tail -1 $(FAST_XCHECK_DIR)/netlist_case/xcheck.log), as it must"
