# Route start hook of the compact level

# Keep clock inverters out of repair, as release 1.5 does
set_dont_use {CKINVDC*}

# Place spare clusters of release 1.2's content until every sample lies within 14 um of one
# This is the grade's hook as it stands, so the count follows the outline. The reach check over
# every row site holds the result to 15 um.
source flow/fast/route_start.tcl
puts [format "compact: %d spare clusters placed, every sample within %.2f um of one" \
  [llength $clusters] [um [tcl::mathfunc::max {*}$nearest]]]

# Restore input port buffers as release 1.5's hook does
source flow/lp/port_buffers.tcl
