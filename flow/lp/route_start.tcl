# Route start hook of the lower-power level

# Keep clock inverters out of repair, as in placement
set_dont_use {CKINVDC*}

# Place release 1.2's 88 spare clusters as the grade does
# The grade's hook adds clusters until every sample lies within 14 um of one, which gives this
# layout a count of its own. The level stops it at release 1.2's count instead, and the reach
# check over every row site (15 um) judges the result.
set spare_cluster_count 88
source flow/fast/route_start.tcl
puts [format "lp: %d spare clusters placed, release 1.2's count, every sample within %.2f um of one" \
  [llength $clusters] [um [tcl::mathfunc::max {*}$nearest]]]

# Give back input port buffers
source flow/lp/port_buffers.tcl
