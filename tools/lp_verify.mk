# Lane-PC harness of the lower-power level: port traces, lane-PC check, directed runs, mutants
#
# make lp-verify-ci       short runs of both RTLs, traces compared, and the bad cases (CI)
# make lp-verify          the full set of seeds, the directed runs' figures, coverage and mutants
# make lp-trace-short, lp-trace, lp-trace-case, lp-lane-case, lp-directed, lp-directed-case,
#      lp-coverage, lp-mutants
#
# Release 1.3's RTL is the copy in $(ECO2_SRC) (make eco2-src), which is read and never remade here.
# The patched RTL is that copy with $(LPV_PATCH); without the patch, release 1.3's RTL stands in for
# it, and only the bank form of the lane-PC check runs.

LPV_DIR      := $(BUILD)/lp-verify
LPV_PATCH    := eco/lp.patch
LPV_CORES    ?= 11 12 13 14
LPV_TOP      := lp_bench
LPV_TIMEOUT  ?= 600
LPV_BENCH    := $(addprefix $(ECO2_SRC)/,tb/sensor_bench_pkg.sv model/wsched_model_pkg.sv tb/wsched_tb_pkg.sv \
                tb/wsched_front_end.sv tb/wsched_collectors.sv tb/wsched_writeback.sv tb/wsched_branch_unit.sv \
                tb/wsched_ring_agent.sv tb/wsched_tb.sv)
LPV_MODELS   := views/fakeregfile_64x64_model.v views/fakeram_256x64_model.v views/droop_temp_sensor_model.sv \
                tb/icg_cell_model.sv tb/icg_macro_cell_model.sv
LPV_HARNESS  := tb/lp_bench.sv tb/lp_port_trace.sv tb/lp_lane_pc_check.sv tb/lp_bank_clocks.sv tb/lp_directed.sv
LPV_SIM       = timeout $(LPV_TIMEOUT) taskset -c $$core $(SIMULATOR) sim
LPV_HAS_PATCH = $(wildcard $(LPV_PATCH))
LPV_DEFINES   = $(if $(LPV_HAS_PATCH),+define+LP_UNIFORM)
LPV_LP_SRC   := $(LPV_DIR)/lp/src
LPV_WRONG_PC := tests/cases/lp_wrong_pc.patch
LPV_NEVER    := tests/cases/lp_never_uniform.patch
LPV_RUNS      = python3 flow/lp_runs.py
LPV_PENDING  := signoff/pending
LPV_COMPARE   = python3 flow/lp_trace_compare.py

.PHONY: lp-verify-src lp-trace-short lp-trace lp-trace-case lp-lane-case lp-directed lp-directed-case \
  lp-mutants lp-verify-ci lp-verify

$(ECO2_SRC)/rtl/files.f:
	@echo "lp-verify: no $@, run make eco2-src first"; exit 1

# Patched copies: release 1.3's sources with the level's patch, and the bad copies on top of it
$(LPV_LP_SRC)/rtl/files.f: $(ECO2_SRC)/rtl/files.f $(LPV_HAS_PATCH)
	@rm -rf $(LPV_LP_SRC) && mkdir -p $(LPV_LP_SRC)
	@cd $(ECO2_SRC) && tar cf - rtl | tar xf - -C $(CURDIR)/$(LPV_LP_SRC)
	$(if $(LPV_HAS_PATCH),patch -p1 -s -d $(LPV_LP_SRC) < $(LPV_PATCH),@echo "lp-verify: no $(LPV_PATCH), release 1.3's RTL stands in")

$(LPV_DIR)/%/src/rtl/files.f: tests/cases/lp_%.patch $(LPV_LP_SRC)/rtl/files.f
	@rm -rf $(LPV_DIR)/$*/src && mkdir -p $(LPV_DIR)/$*/src
	@cd $(LPV_LP_SRC) && tar cf - rtl | tar xf - -C $(CURDIR)/$(LPV_DIR)/$*/src
	patch -p1 -s -d $(LPV_DIR)/$*/src < $<

lp-verify-src: $(LPV_LP_SRC)/rtl/files.f

# Run lists
$(LPV_DIR)/runs/%.txt: $(ECO2_SRC)/rtl/files.f flow/lp_runs.py
	@mkdir -p $(@D)
	@$(LPV_RUNS) runs --design $(ECO2_SRC)/design.json --set $* --out $@

# $(call lpv_run,SOURCES,RUN_LIST,FOLDER,DEFINES,OPTIONS): every run of the list on the RTL in
# SOURCES, one shard of the list a core, each run with its log, exit status and port trace in FOLDER;
# OPTIONS may name the run as $$name
define lpv_run
	@rm -rf $(3) && mkdir -p $(3)
	@{ printf '%s\n' $(LPV_BENCH) $(LPV_MODELS) $(LPV_HARNESS); sed 's#^#$(1)/#' $(1)/rtl/files.f; } > $(3)/files.f
	@start=$$(date +%s); shard=0; \
	  for core in $(LPV_CORES); do \
	    awk -v shards=$(words $(LPV_CORES)) -v shard=$$shard 'NR % shards == shard' $(2) > $(3)/shard$$shard.txt; \
	    ( while read -r name seed plusargs; do \
	        $(LPV_SIM) -f $(3)/files.f --top $(LPV_TOP) $(4) --seed $$seed --threads 1 --cache $(3)/cache$$shard \
	          $(5) $$plusargs +lp_trace=$(3)/$$name.trace > $(3)/$$name.log 2> $(3)/$$name.stderr < /dev/null; \
	        echo $$? > $(3)/$$name.rc; \
	      done < $(3)/shard$$shard.txt ) & \
	    shard=$$((shard + 1)); \
	  done; wait; \
	  rm -rf $(3)/cache*; \
	  echo "$(3): $$(wc -l < $(2)) runs in $$(( $$(date +%s) - start )) s on cores $(LPV_CORES)"
endef

# Runs of each set on both RTLs, remade when the harness, the models or the RTL change
LPV_INPUTS := $(LPV_HARNESS) $(LPV_MODELS) $(ECO2_SRC)/rtl/files.f

define lpv_set_rules
$(LPV_DIR)/$(1)/release/done: $(LPV_DIR)/runs/$(1).txt $(LPV_INPUTS)
	$$(call lpv_run,$(ECO2_SRC),$$<,$$(@D),)
	@touch $$@

$(LPV_DIR)/$(1)/patched/done: $(LPV_DIR)/runs/$(1).txt $(LPV_INPUTS) $(LPV_LP_SRC)/rtl/files.f
	$$(call lpv_run,$(LPV_LP_SRC),$$<,$$(@D),$$(LPV_DEFINES))
	@touch $$@
endef

$(foreach set,short full directed,$(eval $(call lpv_set_rules,$(set))))

# $(call lpv_compare,SET,OPTIONS,COMPARE_OPTIONS[,FOLDER,LABEL,KEY]): judge both RTLs' runs of a set
# and compare their traces; FOLDER is $(LPV_DIR) unless given. A run that $(LPV_PENDING) lists under
# KEY:RUN (lp-verify unless given) must fail as its row quotes, and is counted apart.
define lpv_compare
	@status=0; \
	  $(LPV_RUNS) verdicts --runs $(or $(4),$(LPV_DIR))/runs/$(1).txt --folder $(or $(4),$(LPV_DIR))/$(1)/release \
	    --label "$(1)$(if $(5), $(5)), release 1.3" --pending $(LPV_PENDING) --pending-key $(or $(6),lp-verify) || status=1; \
	  $(LPV_RUNS) verdicts --runs $(or $(4),$(LPV_DIR))/runs/$(1).txt --folder $(or $(4),$(LPV_DIR))/$(1)/patched \
	    --label "$(1)$(if $(5), $(5)), patched" --pending $(LPV_PENDING) --pending-key $(or $(6),lp-verify) $(2) || status=1; \
	  $(LPV_COMPARE) --runs $(or $(4),$(LPV_DIR))/runs/$(1).txt --reference $(or $(4),$(LPV_DIR))/$(1)/release \
	    --patched $(or $(4),$(LPV_DIR))/$(1)/patched --label "$(1)$(if $(5), $(5)) traces" $(3) || status=1; \
	  exit $$status
endef

# Short set: release 1.3's runs, 40 more seeds of the random run, two more of each other run and the
# directed runs
lp-trace-short: $(LPV_DIR)/short/release/done $(LPV_DIR)/short/patched/done
	$(call lpv_compare,short,,)

# Full set: a thousand more seeds of the random run and fifty more of each other run
lp-trace: $(LPV_DIR)/full/release/done $(LPV_DIR)/full/patched/done
	$(call lpv_compare,full,,--drop-equal)

# The bad copy with one wrong PC, on the short set
$(LPV_DIR)/case/wrong_pc/done: $(LPV_DIR)/runs/short.txt $(LPV_INPUTS) $(LPV_DIR)/wrong_pc/src/rtl/files.f
	$(call lpv_run,$(LPV_DIR)/wrong_pc/src,$<,$(@D),+define+LP_UNIFORM)
	@touch $@

# Its traces must differ from release 1.3's
lp-trace-case: $(LPV_DIR)/case/wrong_pc/done $(LPV_DIR)/short/release/done
	@if $(LPV_COMPARE) --runs $(LPV_DIR)/runs/short.txt --reference $(LPV_DIR)/short/release \
	  --patched $(LPV_DIR)/case/wrong_pc --label "traces of $(LPV_WRONG_PC)"; then \
	  echo "lp-trace: the comparison passed $(LPV_WRONG_PC)"; exit 1; fi
	@echo "lp-trace: the comparison fails on $(LPV_WRONG_PC), as it must"

# The lane-PC check must fail on it too, at the commit that writes the wrong PC, which comes before
# the bench's own comparison sees it at a port
lp-lane-case: $(LPV_DIR)/case/wrong_pc/done
	@python3 flow/lp_runs.py first-fail --runs $(LPV_DIR)/runs/short.txt --folder $(LPV_DIR)/case/wrong_pc \
	  --label "lane-PC check on $(LPV_WRONG_PC)" --expect 'lane-pc: '
	@echo "lp-lane: the lane-PC check fails on $(LPV_WRONG_PC), as it must"

# Directed runs, with the figures of each case
lp-directed: $(LPV_DIR)/directed/release/done $(LPV_DIR)/directed/patched/done
	$(call lpv_compare,directed,--show,)

# The copy that never sets the uniform bit: every port as release 1.3's, and the straight run's
# clock count fails it. The rules on the bit's transitions would fail it first, so they are off here;
# the other directed runs still fail, as they do not reach their transitions.
$(LPV_DIR)/case/never_uniform/done: $(LPV_DIR)/runs/directed.txt $(LPV_INPUTS) $(LPV_DIR)/never_uniform/src/rtl/files.f
	$(call lpv_run,$(LPV_DIR)/never_uniform/src,$<,$(@D),+define+LP_UNIFORM +lp_no_bit_rules)
	@touch $@

# With the rules on, the launch passes and full splits fail the same copy
$(LPV_DIR)/case/never_uniform_rules/done: $(LPV_DIR)/runs/directed.txt $(LPV_INPUTS) $(LPV_DIR)/never_uniform/src/rtl/files.f
	$(call lpv_run,$(LPV_DIR)/never_uniform/src,$<,$(@D),+define+LP_UNIFORM)
	@touch $@

lp-directed-case: $(LPV_DIR)/case/never_uniform/done $(LPV_DIR)/case/never_uniform_rules/done $(LPV_DIR)/directed/release/done
	@$(LPV_COMPARE) --runs $(LPV_DIR)/runs/directed.txt --reference $(LPV_DIR)/directed/release \
	  --patched $(LPV_DIR)/case/never_uniform --label "traces of $(LPV_NEVER)"
	@python3 flow/lp_runs.py first-fail --runs $(LPV_DIR)/runs/directed.txt --folder $(LPV_DIR)/case/never_uniform \
	  --label "directed runs on $(LPV_NEVER)" --expect 'lp_straight: PC banks clocked in straight code' --first-in lp_straight.1
	@python3 flow/lp_runs.py first-fail --runs $(LPV_DIR)/runs/directed.txt --folder $(LPV_DIR)/case/never_uniform_rules \
	  --label "bit rules on $(LPV_NEVER)" --expect 'bit rule: launch pass'
	@echo "lp-directed: the straight run fails on $(LPV_NEVER) with every port equal, and so do the bit rules, as they must"

# Toggle coverage of the nets that the patch adds to the lanes unit, over the short set; one run of
# release 1.3 gives the unit's old net names
LPV_ACTIVITY = --activity $(@D)/$(1)/$$name.saif --activity-scope lp_bench.bench.dut.u_lanes

$(LPV_DIR)/coverage/done: $(LPV_DIR)/runs/short.txt $(LPV_INPUTS) $(LPV_LP_SRC)/rtl/files.f flow/lp_coverage.py
	$(call lpv_run,$(LPV_LP_SRC),$<,$(@D)/patched,$(LPV_DEFINES),$(call LPV_ACTIVITY,patched))
	@grep '^lp_launch\.1 ' $< > $(@D)/reference.txt
	$(call lpv_run,$(ECO2_SRC),$(@D)/reference.txt,$(@D)/release,,$(call LPV_ACTIVITY,release))
	@touch $@

.PHONY: lp-coverage
lp-coverage: $(LPV_DIR)/coverage/done
	@$(LPV_RUNS) verdicts --runs $(LPV_DIR)/runs/short.txt --folder $(LPV_DIR)/coverage/patched --label "coverage runs" \
	  --pending $(LPV_PENDING)
	@python3 flow/lp_coverage.py --reference $(LPV_DIR)/coverage/release/lp_launch.1.saif --runs $(LPV_DIR)/runs/short.txt \
	  --folder $(LPV_DIR)/coverage/patched --out $(LPV_DIR)/coverage/bits.txt

# Mutants of the lanes unit, each run on the short set against release 1.3's traces. The names come
# from the script, for a second make that has a rule for each.
LPV_MUTANTS      = python3 flow/lp_mutants.py
LPV_MUTANT_NAMES ?=

define lpv_mutant_rules
$(LPV_DIR)/mutants/$(1)/runs/done: $(LPV_DIR)/runs/short.txt $(LPV_INPUTS) $(LPV_LP_SRC)/rtl/files.f flow/lp_mutants.py
	@$(LPV_MUTANTS) prepare --name $(1) --source $(LPV_LP_SRC) --out $(LPV_DIR)/mutants/$(1)/src
	$$(call lpv_run,$(LPV_DIR)/mutants/$(1)/src,$$<,$$(@D),+define+LP_UNIFORM)
	@touch $$@
endef

$(foreach name,$(LPV_MUTANT_NAMES),$(eval $(call lpv_mutant_rules,$(name))))

.PHONY: lp-mutant-runs
lp-mutant-runs: $(foreach name,$(LPV_MUTANT_NAMES),$(LPV_DIR)/mutants/$(name)/runs/done)

# A mutant that is not run counts as a failure of the target, as a survivor does
lp-mutants: $(LPV_DIR)/short/release/done $(LPV_LP_SRC)/rtl/files.f
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k lp-mutant-runs LPV_MUTANT_NAMES="$$($(LPV_MUTANTS) names)" || true; \
	  echo "lp-mutants: runs took $$(( $$(date +%s) - start )) s"
	@$(LPV_MUTANTS) report --runs $(LPV_DIR)/runs/short.txt --folder $(LPV_DIR)/mutants --reference $(LPV_DIR)/short/release \
	  --pending $(LPV_PENDING)

# The verdicts must fail on a pending row that quotes another failure than its run's, on the runs of
# the bad copy with one wrong PC, which fail, and on a row for a run that passes, each with its own message
LPV_PENDING_CASES := tests/cases/lp_pending_wrong_quote.txt:case/wrong_pc:not-the-failure-that-its-pending-row-quotes \
                     tests/cases/lp_pending_passing_run.txt:short/patched:remove-the-row
.PHONY: lp-pending-case
lp-pending-case: $(LPV_DIR)/short/patched/done $(LPV_DIR)/case/wrong_pc/done
	@for entry in $(LPV_PENDING_CASES); do \
	  case=$${entry%%:*}; rest=$${entry#*:}; folder=$${rest%%:*}; message=$$(echo $${rest#*:} | tr - ' '); \
	  if $(LPV_RUNS) verdicts --runs $(LPV_DIR)/runs/short.txt --folder $(LPV_DIR)/$$folder \
	    --label "short, $$folder, $$case" --pending $$case --limit 1000 > $(LPV_DIR)/pending_case.log 2>&1; then \
	    cat $(LPV_DIR)/pending_case.log; echo "lp-verify: the verdicts passed $$case"; exit 1; fi; \
	  rows=$$(grep -c '^lp-verify:' $$case); \
	  hits=$$(grep -cE "FAIL [^ ]+: .*$$message" $(LPV_DIR)/pending_case.log); \
	  $(CAUGHT) "FAIL [^ ]+: .*$$message" $(LPV_DIR)/pending_case.log; \
	  [ "$$rows" -gt 0 ] && [ "$$hits" = "$$rows" ] \
	    || { cat $(LPV_DIR)/pending_case.log; echo "lp-verify: $$case failed, but not with '$$message' on each of its $$rows rows"; exit 1; }; \
	done
	@echo "lp-verify: the verdicts fail on each row of $(foreach entry,$(LPV_PENDING_CASES),$(firstword $(subst :, ,$(entry)))), as they must"

lp-verify-ci: lp-trace-short lp-trace-case lp-lane-case lp-directed-case lp-pending-case

lp-verify: lp-trace lp-directed lp-coverage lp-mutants

# ---- two-state runs: the same harness built in Verilator, as sign-off runs the release testbench ----
#
# make lp-verify-2state-ci   short runs of both RTLs, traces compared, and the bad cases
# make lp-verify-2state      the full set on both RTLs and the directed runs' figures
# make lp-trace-2state-short, lp-trace-2state, lp-trace-2state-case, lp-lane-2state-case,
#      lp-directed-2state, lp-directed-2state-case
#
# Each RTL is one binary, built once and run for every seed. The run list and its verdicts are the
# four-state ones; the simulator's seed goes in as +verilator+seed.

VERILATOR     ?= verilator
LPV2_DIR      := $(BUILD)/lp-verify-2state
LPV2_CORES    ?= 13 14
LPV2_THREADS  ?= 2
LPV2_CPUS     ?= 13-14
LPV2_LP_SRC   := $(LPV2_DIR)/lp/src

# Patched copies of the two-state runs, made as the four-state ones are. tar keeps whole seconds of
# the copied files' times, so a bad copy's files.f is touched, or it would look older than the
# patched copy's and remake its binary at every call.
$(LPV2_LP_SRC)/rtl/files.f: $(ECO2_SRC)/rtl/files.f $(LPV_HAS_PATCH)
	@rm -rf $(LPV2_LP_SRC) && mkdir -p $(LPV2_LP_SRC)
	@cd $(ECO2_SRC) && tar cf - rtl | tar xf - -C $(CURDIR)/$(LPV2_LP_SRC)
	$(if $(LPV_HAS_PATCH),patch -p1 -s -d $(LPV2_LP_SRC) < $(LPV_PATCH),@echo "lp-verify-2state: no $(LPV_PATCH), release 1.3's RTL stands in")

$(LPV2_DIR)/%/src/rtl/files.f: tests/cases/lp_%.patch $(LPV2_LP_SRC)/rtl/files.f
	@rm -rf $(LPV2_DIR)/$*/src && mkdir -p $(LPV2_DIR)/$*/src
	@cd $(LPV2_LP_SRC) && tar cf - rtl | tar xf - -C $(CURDIR)/$(LPV2_DIR)/$*/src
	patch -p1 -s -d $(LPV2_DIR)/$*/src < $<
	@touch $@

$(LPV2_DIR)/runs/%.txt: $(ECO2_SRC)/rtl/files.f flow/lp_runs.py
	@mkdir -p $(@D)
	@$(LPV_RUNS) runs --design $(ECO2_SRC)/design.json --set $* --out $@

# $(call lpv2_build,SOURCES,FOLDER,DEFINES): the harness on the RTL in SOURCES, as FOLDER/obj/V$(LPV_TOP)
define lpv2_build
	@rm -rf $(2) && mkdir -p $(2)
	@{ printf '%s\n' $(LPV_BENCH) $(LPV_MODELS) $(LPV_HARNESS); sed 's#^#$(1)/#' $(1)/rtl/files.f; } > $(2)/files.f
	@echo "lp-verify-2state: building $(2) on cores $(LPV2_CPUS)"
	@start=$$(date +%s); \
	  taskset -c $(LPV2_CPUS) $(VERILATOR) --binary --timing -j $(LPV2_THREADS) \
	    --top-module $(LPV_TOP) $(3) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SIDEEFFECT -Wno-TIMESCALEMOD \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(2)/obj -f $(2)/files.f > $(2)/build.log 2>&1 \
	    || { tail -40 $(2)/build.log; echo "lp-verify-2state: FAIL the build of $(2)"; exit 1; }; \
	  echo "lp-verify-2state: $(2) built in $$(( $$(date +%s) - start )) s"
endef

LPV2_BINARY = $(LPV2_DIR)/build/$(1)/obj/V$(LPV_TOP)

$(call LPV2_BINARY,release): $(LPV_INPUTS)
	$(call lpv2_build,$(ECO2_SRC),$(LPV2_DIR)/build/release,)

$(call LPV2_BINARY,patched): $(LPV_INPUTS) $(LPV2_LP_SRC)/rtl/files.f
	$(call lpv2_build,$(LPV2_LP_SRC),$(LPV2_DIR)/build/patched,$(LPV_DEFINES))

$(call LPV2_BINARY,wrong_pc): $(LPV_INPUTS) $(LPV2_DIR)/wrong_pc/src/rtl/files.f
	$(call lpv2_build,$(LPV2_DIR)/wrong_pc/src,$(LPV2_DIR)/build/wrong_pc,+define+LP_UNIFORM)

$(call LPV2_BINARY,never_uniform): $(LPV_INPUTS) $(LPV2_DIR)/never_uniform/src/rtl/files.f
	$(call lpv2_build,$(LPV2_DIR)/never_uniform/src,$(LPV2_DIR)/build/never_uniform,+define+LP_UNIFORM)

# $(call lpv2_run,BINARY,RUN_LIST,FOLDER,OPTIONS): every run of the list, one shard of the list a core,
# each run with its log, exit status and port trace in FOLDER
define lpv2_run
	@rm -rf $(3) && mkdir -p $(3)
	@start=$$(date +%s); shard=0; \
	  for core in $(LPV2_CORES); do \
	    awk -v shards=$(words $(LPV2_CORES)) -v shard=$$shard 'NR % shards == shard' $(2) > $(3)/shard$$shard.txt; \
	    ( while read -r name seed plusargs; do \
	        timeout $(LPV_TIMEOUT) taskset -c $$core $(1) +verilator+seed+$$seed $(4) $$plusargs \
	          +lp_trace=$(3)/$$name.trace > $(3)/$$name.log 2> $(3)/$$name.stderr < /dev/null; \
	        echo $$? > $(3)/$$name.rc; \
	      done < $(3)/shard$$shard.txt ) & \
	    shard=$$((shard + 1)); \
	  done; wait; \
	  echo "$(3): $$(wc -l < $(2)) runs in $$(( $$(date +%s) - start )) s on cores $(LPV2_CORES)"
endef

define lpv2_set_rules
$(LPV2_DIR)/$(1)/release/done: $(LPV2_DIR)/runs/$(1).txt $(call LPV2_BINARY,release)
	$$(call lpv2_run,$(call LPV2_BINARY,release),$$<,$$(@D),)
	@touch $$@

$(LPV2_DIR)/$(1)/patched/done: $(LPV2_DIR)/runs/$(1).txt $(call LPV2_BINARY,patched)
	$$(call lpv2_run,$(call LPV2_BINARY,patched),$$<,$$(@D),)
	@touch $$@
endef

$(foreach set,short full directed,$(eval $(call lpv2_set_rules,$(set))))

.PHONY: lp-trace-2state-short lp-trace-2state lp-trace-2state-case lp-lane-2state-case lp-directed-2state \
  lp-directed-2state-case lp-verify-2state-ci lp-verify-2state

lp-trace-2state-short: $(LPV2_DIR)/short/release/done $(LPV2_DIR)/short/patched/done
	$(call lpv_compare,short,,,$(LPV2_DIR),2-state,lp-verify-2state)

lp-trace-2state: $(LPV2_DIR)/full/release/done $(LPV2_DIR)/full/patched/done
	$(call lpv_compare,full,,--drop-equal,$(LPV2_DIR),2-state,lp-verify-2state)

lp-directed-2state: $(LPV2_DIR)/directed/release/done $(LPV2_DIR)/directed/patched/done
	$(call lpv_compare,directed,--show,,$(LPV2_DIR),2-state,lp-verify-2state)

# Bad copies, on the same sets as in the four-state runs
$(LPV2_DIR)/case/wrong_pc/done: $(LPV2_DIR)/runs/short.txt $(call LPV2_BINARY,wrong_pc)
	$(call lpv2_run,$(call LPV2_BINARY,wrong_pc),$<,$(@D),)
	@touch $@

$(LPV2_DIR)/case/never_uniform/done: $(LPV2_DIR)/runs/directed.txt $(call LPV2_BINARY,never_uniform)
	$(call lpv2_run,$(call LPV2_BINARY,never_uniform),$<,$(@D),+lp_no_bit_rules)
	@touch $@

$(LPV2_DIR)/case/never_uniform_rules/done: $(LPV2_DIR)/runs/directed.txt $(call LPV2_BINARY,never_uniform)
	$(call lpv2_run,$(call LPV2_BINARY,never_uniform),$<,$(@D),)
	@touch $@

lp-trace-2state-case: $(LPV2_DIR)/case/wrong_pc/done $(LPV2_DIR)/short/release/done
	@if $(LPV_COMPARE) --runs $(LPV2_DIR)/runs/short.txt --reference $(LPV2_DIR)/short/release \
	  --patched $(LPV2_DIR)/case/wrong_pc --label "2-state traces of $(LPV_WRONG_PC)"; then \
	  echo "lp-trace-2state: the comparison passed $(LPV_WRONG_PC)"; exit 1; fi
	@echo "lp-trace-2state: the comparison fails on $(LPV_WRONG_PC), as it must"

lp-lane-2state-case: $(LPV2_DIR)/case/wrong_pc/done
	@$(LPV_RUNS) first-fail --runs $(LPV2_DIR)/runs/short.txt --folder $(LPV2_DIR)/case/wrong_pc \
	  --label "2-state lane-PC check on $(LPV_WRONG_PC)" --expect 'lane-pc: '
	@echo "lp-lane-2state: the lane-PC check fails on $(LPV_WRONG_PC), as it must"

lp-directed-2state-case: $(LPV2_DIR)/case/never_uniform/done $(LPV2_DIR)/case/never_uniform_rules/done \
  $(LPV2_DIR)/directed/release/done
	@$(LPV_COMPARE) --runs $(LPV2_DIR)/runs/directed.txt --reference $(LPV2_DIR)/directed/release \
	  --patched $(LPV2_DIR)/case/never_uniform --label "2-state traces of $(LPV_NEVER)"
	@$(LPV_RUNS) first-fail --runs $(LPV2_DIR)/runs/directed.txt --folder $(LPV2_DIR)/case/never_uniform \
	  --label "2-state directed runs on $(LPV_NEVER)" --expect 'lp_straight: PC banks clocked in straight code' \
	  --first-in lp_straight.1
	@$(LPV_RUNS) first-fail --runs $(LPV2_DIR)/runs/directed.txt --folder $(LPV2_DIR)/case/never_uniform_rules \
	  --label "2-state bit rules on $(LPV_NEVER)" --expect 'bit rule: launch pass'
	@echo "lp-directed-2state: the straight run fails on $(LPV_NEVER) with every port equal, and so do the bit rules, as they must"

lp-verify-2state-ci: lp-trace-2state-short lp-trace-2state-case lp-lane-2state-case lp-directed-2state-case

lp-verify-2state: lp-trace-2state lp-directed-2state
