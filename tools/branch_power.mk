# Power by part on the branch test

BRANCH_DIR     := build/branch-power
BRANCH_CPUS    := 12-14
BRANCH_THREADS := 3
BRANCH_PINNED  := taskset -c $(BRANCH_CPUS)
BRANCH_TEST    := branch_loop
BRANCH_LEVELS  := wsched_eco2 wsched_lp wsched_compact

# Layout and workload run of each level
# Release 1.3 has no whole sign-off run in this build, so its workload comes from a power run of its own.
BRANCH_DEF_wsched_eco2         := build/eco2/final.def
BRANCH_DEF_wsched_lp           := build/lp/final.def
BRANCH_DEF_wsched_compact      := build/compact/final.def
BRANCH_WORKLOAD_wsched_eco2    := build/signoff/eco2-power
BRANCH_WORKLOAD_wsched_lp      := build/signoff/wsched_lp
BRANCH_WORKLOAD_wsched_compact := build/signoff/wsched_compact

# Sign-off's workload figures in mW, from the whole runs of releases 1.3, 1.5 and 1.6 with the
# testbench's least core reset of 16 cycles (runs/reset-bench-01.rst)
BRANCH_FIGURE_wsched_eco2    := 165.854
BRANCH_FIGURE_wsched_lp      := 78.040
BRANCH_FIGURE_wsched_compact := 77.890

.PHONY: branch-power branch-power-signoff branch-power-parts branch-power-case
.PRECIOUS: $(BRANCH_DIR)/config/%_branch.toml $(BRANCH_DIR)/signoff/%_branch/report.json

# ---- sign-off's power check ----
# The branch test's activity comes from sign-off's own power check, with power.workload naming the
# test in a configuration that includes the level's own. Nothing else in the level's run changes.
$(BRANCH_DIR)/config/%_branch.toml:
	@mkdir -p $(@D)
	@test -f signoff/$*.toml || { echo "branch power: FAIL signoff/$*.toml is missing"; exit 1; }
	@printf '%s\n' '# written by tools/branch_power.mk' 'include = ["signoff/$*.toml"]' '' '[power]' \
	  'workload = "test=$(BRANCH_TEST)"' > $@
	@$(SIGNOFF) validate $@ > /dev/null || { echo "branch power: FAIL $@ is no valid configuration"; exit 1; }

# Each power check takes 10 to 14 minutes: gate netlist, bench build and run, extraction, power.
$(BRANCH_DIR)/signoff/%_branch/report.json: | $(BRANCH_DIR)/config/%_branch.toml
	@mkdir -p $(BRANCH_DIR)/logs
	@echo "branch power: power check of $* on +test=$(BRANCH_TEST)"
	@$(BRANCH_PINNED) $(SIGNOFF) run $(BRANCH_DIR)/config/$*_branch.toml --only power --out $(@D) -j $(BRANCH_THREADS) \
	  > $(BRANCH_DIR)/logs/$*_branch.log 2>&1 || { tail -20 $(BRANCH_DIR)/logs/$*_branch.log; exit 1; }
	@tail -1 $(BRANCH_DIR)/logs/$*_branch.log

build/signoff/eco2-power/report.json:
	@mkdir -p $(BRANCH_DIR)/logs
	@echo "branch power: power check of wsched_eco2 on its workload"
	@$(BRANCH_PINNED) $(SIGNOFF) run signoff/wsched_eco2.toml --only power --out $(@D) -j $(BRANCH_THREADS) \
	  > $(BRANCH_DIR)/logs/wsched_eco2_workload.log 2>&1 || { tail -20 $(BRANCH_DIR)/logs/wsched_eco2_workload.log; exit 1; }
	@tail -1 $(BRANCH_DIR)/logs/wsched_eco2_workload.log

branch-power-signoff: build/signoff/eco2-power/report.json \
  $(foreach level,$(BRANCH_LEVELS),$(BRANCH_DIR)/signoff/$(level)_branch/report.json)

# ---- power by part ----
# $(call branch_parts,LEVEL,RUN FOLDER,OUT FOLDER)
branch_parts = mkdir -p $(3) && \
  test -f $(2)/report.json || { echo "branch power: FAIL $(2)/report.json is missing"; exit 1; }; \
  echo "branch power: $(1) by part from $(2)"; \
  POWER_SIGNOFF=$(2) POWER_DEF=$(BRANCH_DEF_$(1)) POWER_LIMITS=signoff/$(1).limits.toml POWER_OUT=$(3) \
    $(BRANCH_PINNED) $(PICTURE) -no_splash -no_init -threads $(BRANCH_THREADS) -exit flow/power_parts.tcl \
    > $(3)/power_parts.log 2>&1 || { grep -E '^power:|Error' $(3)/power_parts.log; exit 1; }; \
  grep -E '^power: (total|largest)' $(3)/power_parts.log

# The whole runs of the levels are not prerequisites, because make would try to build them.
define branch_level
$(BRANCH_DIR)/parts/$(1)_workload/parts.txt: $(if $(filter build/signoff/eco2-power,$(BRANCH_WORKLOAD_$(1))),build/signoff/eco2-power/report.json)
	@$$(call branch_parts,$(1),$(BRANCH_WORKLOAD_$(1)),$$(@D))

$(BRANCH_DIR)/parts/$(1)_$(BRANCH_TEST)/parts.txt: $(BRANCH_DIR)/signoff/$(1)_branch/report.json
	@$$(call branch_parts,$(1),$(BRANCH_DIR)/signoff/$(1)_branch,$$(@D))
endef
$(foreach level,$(BRANCH_LEVELS),$(eval $(call branch_level,$(level))))

BRANCH_PARTS := $(foreach level,$(BRANCH_LEVELS),$(foreach test,workload $(BRANCH_TEST),$(BRANCH_DIR)/parts/$(level)_$(test)/parts.txt))
branch-power-parts: $(BRANCH_PARTS)

# ---- table ----
# $(call branch_table_args,LEVEL)
branch_table_args = --run $(1),workload,$(BRANCH_WORKLOAD_$(1)),$(BRANCH_DIR)/parts/$(1)_workload,$(BRANCH_FIGURE_$(1)) \
  --run $(1),$(BRANCH_TEST),$(BRANCH_DIR)/signoff/$(1)_branch,$(BRANCH_DIR)/parts/$(1)_$(BRANCH_TEST)

branch-power: $(BRANCH_PARTS)
	@python3 flow/branch_power.py $(foreach level,$(BRANCH_LEVELS),$(call branch_table_args,$(level))) \
	  --out $(BRANCH_DIR)/table.txt

# The table must refuse a breakdown with a line cut short, and a run folder without its report
BRANCH_CASE := tests/cases/branch_power_cut_line

branch-power-case:
	@mkdir -p $(BRANCH_DIR)/case
	@if python3 flow/branch_power.py --run wsched_lp,workload,$(BRANCH_CASE),$(BRANCH_CASE),78.035 \
	  --out $(BRANCH_DIR)/case/table.txt > $(BRANCH_DIR)/case/cut_line.log 2>&1; then \
	  cat $(BRANCH_DIR)/case/cut_line.log; echo "branch power: passed $(BRANCH_CASE)"; exit 1; fi
	@grep -q "FAIL $(BRANCH_CASE)/parts.txt line 24: cannot read" $(BRANCH_DIR)/case/cut_line.log || \
	  { cat $(BRANCH_DIR)/case/cut_line.log; echo "branch power: failed, but not on the cut line"; exit 1; }
	@$(CAUGHT) 'FAIL' $(BRANCH_DIR)/case/cut_line.log
	@if python3 flow/branch_power.py --run wsched_lp,workload,$(BRANCH_DIR)/case/no_run,$(BRANCH_CASE),78.035 \
	  --out $(BRANCH_DIR)/case/table.txt > $(BRANCH_DIR)/case/no_run.log 2>&1; then \
	  cat $(BRANCH_DIR)/case/no_run.log; echo "branch power: passed a missing run folder"; exit 1; fi
	@grep -q "FAIL $(BRANCH_DIR)/case/no_run/report.json is missing" $(BRANCH_DIR)/case/no_run.log || \
	  { cat $(BRANCH_DIR)/case/no_run.log; echo "branch power: failed, but not on the missing report"; exit 1; }
	@$(CAUGHT) 'FAIL' $(BRANCH_DIR)/case/no_run.log
	@echo "branch power: fails on $(BRANCH_CASE) and on a missing run folder, as it must"
