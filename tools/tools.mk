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

# Layout: one script a stage, ended by the script itself
LAYOUT_RUN = $(PINNED) $(LAYOUT) -exit

# Equivalence check of a job file, run in the job's own folder
EQUIV_RUN = $(PINNED) $(EQUIVALENCE) --config
EQUIV_JOB = tools/equivalence_job.in

# Pictures of a DEF, off screen
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE) -gui -no_init -exit

# Summary line of a synthesis log: cells, registers, area and the timing estimate
SYNTH_SUMMARY = grep 'FLOW-040'

# GDS merge in KLayout's Python module
GDS_RUN = $(PINNED) $(PYTHON_EXE)
