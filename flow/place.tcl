# Placement

source [file join [file dirname [info script]] setup.tcl]
load_stage power_grid

# Buffer the ports
# Every switching port must see a buffer of its own at sign-off.
buffer_ports -inputs -outputs

flow_hook place_start

# Global placement, timing driven
# A level may set its own target density in FLOW_PLACE_DENSITY.
set density 0.60
if {[info exists ::env(FLOW_PLACE_DENSITY)] && $::env(FLOW_PLACE_DENSITY) ne ""} { set density $::env(FLOW_PLACE_DENSITY) }
global_placement -timing_driven -density $density

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on the placed wires, then legalize again
# The select loop is one cycle across all 32 warps, so its paths are repaired here already
# rather than left to the clock tree stage.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
flow_hook place
check_placement -verbose

# Report the flow's view, with the test controls free
estimate_parasitics -placement
set block [ord::get_db_block]
set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour
  dict incr counts $flavour
}
puts [format "place: %d cells without taps: RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" $cells \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at SS" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_design_area

save_stage place
