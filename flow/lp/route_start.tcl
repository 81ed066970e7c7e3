# Route start hook of the lower-power level

# Keep clock inverters out of repair, as in placement
set_dont_use {CKINVDC*}

# Place release 1.2's 88 spare clusters as the grade does
# The grade's hook adds clusters until every sample lies within 14 um of one, which gives this
# layout a count of its own. The level runs the grade's hook with that stop replaced by release
# 1.2's count, and the reach check over every row site (15 um) judges the result.
set cluster_count 88
set hook_file flow/fast/route_start.tcl
set stop {if {$worst <= $coverage_limit} break}
set channel [open $hook_file]
set hook_text [read $channel]
close $channel
if {[string first $stop $hook_text] < 0} { error "lp: $hook_file no longer stops on its coverage as this hook expects" }
eval [string map [list $stop {if {[llength $clusters] >= $cluster_count} break}] $hook_text]
puts [format "lp: %d spare clusters placed, release 1.2's count, every sample within %.2f um of one" \
  [llength $clusters] [um [tcl::mathfunc::max {*}$nearest]]]
