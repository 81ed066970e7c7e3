# Floorplan hook of the lower-power level: every signal pin where release 1.3 has it

# Run the grade's pin hook on its own table
# That hook reads pins.tcl from the hooks folder, so the folder is pointed at flow/fast while it runs.
set lp_hooks $::env(FLOW_HOOKS)
set ::env(FLOW_HOOKS) flow/fast
try {
  source flow/fast/floorplan.tcl
} finally {
  set ::env(FLOW_HOOKS) $lp_hooks
}
