# Tool commands of the make flow

SYNTHESIS   := gatesyn
LAYOUT      := laypnr
EQUIVALENCE := eqcheck
SIMULATOR   := poppy
SIGNOFF     := signoff
PICTURE     := openroad

# Threads, pinned to a fixed set of cores
FLOW_THREADS ?= 8
FLOW_CPUS    ?= 0-7
PINNED       := taskset -c $(FLOW_CPUS)

# Synthesis: tools/synth.tcl OUT_DIR FILE_LIST
SYNTH_RUN = $(PINNED) $(SYNTHESIS) tools/synth.tcl

# Equivalence reference: gatesyn ref, with the scan outputs removed
EQUIV_REF_RUN = $(PINNED) $(SYNTHESIS) ref --top wsched \
  --blackbox fakeregfile_64x64 --blackbox fakeram_256x64 --blackbox droop_temp_sensor \
  --remove-port scan_out

# Layout: one script a stage, ended by the script itself, with the tool's own commands
LAYOUT_COMMANDS := tools/layout_commands.tcl
LAYOUT_RUN = LAYOUT_COMMANDS=$(LAYOUT_COMMANDS) $(PINNED) $(LAYOUT) -exit

# Equivalence check of a job file, run in the job's own folder
EQUIV_RUN = $(PINNED) $(EQUIVALENCE) --config
EQUIV_JOB = tools/equivalence_job.in

# Pictures of a DEF, off screen
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE) -gui -no_init -exit

# Summary line of a synthesis log: cells, registers, area and the timing estimate
SYNTH_SUMMARY = grep 'FLOW-040'

# GDS merge in KLayout's Python module
GDS_RUN = $(PINNED) $(PYTHON_EXE)

# Command check of the layout scripts and constraints against OpenROAD's own lists
COMMAND_CHECK = $(PINNED) python3 tools/check_commands.py --openroad '$(PICTURE) -no_init -exit' \
  --layout '$(LAYOUT) -no_init -exit' --procs $(LAYOUT_COMMANDS) \
  $(foreach tool,$(SYNTHESIS) $(LAYOUT) $(EQUIVALENCE) $(SIMULATOR) $(SIGNOFF) $(PICTURE),--tool $(tool))

.PHONY: flow-commands flow-commands-case
flow-commands:
	@mkdir -p $(FLOW_DIR)/logs
	@status=0; $(COMMAND_CHECK) flow constraints eco/edits.tcl eco/edits2.tcl eco/taps.py > $(FLOW_DIR)/logs/flow_commands.log 2>&1 || status=$$?; \
	  cat $(FLOW_DIR)/logs/flow_commands.log; exit $$status

# The same check must fail on a command and an option that OpenROAD lacks, an open quote, and a
# make recipe and a Python script that run a tool by name, here a made-up one
FLOW_COMMANDS_CASES := tests/cases/flow_commands_bad.tcl tests/cases/flow_commands_bad.mk tests/cases/flow_commands_bad.py
flow-commands-case:
	@mkdir -p $(FLOW_DIR)/logs
	@if $(COMMAND_CHECK) --tool treetool $(FLOW_COMMANDS_CASES) > $(FLOW_DIR)/logs/flow_commands_case.log 2>&1; then \
	  cat $(FLOW_DIR)/logs/flow_commands_case.log; echo "flow-commands passed the layout tool's own commands"; exit 1; fi
	@for expected in "even_out_clock_tree is no OpenROAD command" "clock_tree_synthesis -skew_bound is not in OpenROAD's help" \
	  "detailed_route -no_such_option is not in OpenROAD's help" "cannot parse: missing close-quote" \
	  "bad.mk:4: names the tool treetool" "bad.py:5: names the tool treetool" "bad.py: runs a program"; do \
	  grep -q "FAIL .*$$expected" $(FLOW_DIR)/logs/flow_commands_case.log || { echo "flow-commands missed: $$expected"; exit 1; }; done
	@$(CAUGHT) 'FAIL' $(FLOW_DIR)/logs/flow_commands_case.log
	@echo "flow-commands fails on $(FLOW_COMMANDS_CASES), as it must"
