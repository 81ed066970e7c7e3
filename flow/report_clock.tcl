# Clock insertion and skew at one corner

set corner $::env(CLOCK_CORNER)
set flow_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/$::env(CHECK_STAGE).odb
if {[info exists ::env(CHECK_CASE)]} {
  puts "clock: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Time the routed parasitics where the stage has them
set spef $build_dir/$::env(CHECK_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
  puts "clock: $corner corner, $::env(CHECK_STAGE) stage, parasitics from $spef"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock: $corner corner, $::env(CHECK_STAGE) stage, estimated parasitics"
}

# Collect the core clock's sinks
# Every register, SRAM and sensor clock pin that clk reaches counts. Clock gates are not sinks.
set insertion_limit 350.0
set skew_limit 80.0
set sinks {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend sinks $pin
}
set macro_pins {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ni {fakeregfile_64x64 fakeram_256x64 droop_temp_sensor}} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin name] in {clk wclk rclk}} { lappend macro_pins $pin }
  }
}
foreach pin $macro_pins {
  if {$pin ni $sinks} { lappend sinks $pin }
}

# Measure the late arrival at each sink
# A bad case writes a report of its own, so that it never replaces the real one.
set report_name clock_$corner
if {[info exists ::env(CHECK_CASE)]} {
  set report_name clock_${corner}_case
}
set report [open $build_dir/reports/$report_name.rpt w]
puts $report "clk insertion at the $corner corner, late arrival of the rising edge, ps"
set arrivals {}
set missing {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} { lappend missing [get_full_name $pin]; continue }
  dict set arrivals [get_full_name $pin] $arrival
}
set values [dict values $arrivals]
set latest [tcl::mathfunc::max {*}$values]
set earliest [tcl::mathfunc::min {*}$values]
set skew [expr {$latest - $earliest}]
set latest_pin ""
set earliest_pin ""
dict for {name value} $arrivals {
  if {$value == $latest} { set latest_pin $name }
  if {$value == $earliest} { set earliest_pin $name }
}

# Name every SRAM and the sensor
puts $report "\nmacro clock pins"
foreach pin $macro_pins {
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set line [format "%-52s %-18s %7.1f" $name $master [dict get $arrivals $name]]
  puts $report $line
  puts "clock: $line"
}
puts $report [format "\n%d sinks, %d of them macro pins" [dict size $arrivals] [llength $macro_pins]]
puts $report [format "latest   %7.1f  %s" $latest $latest_pin]
puts $report [format "earliest %7.1f  %s" $earliest $earliest_pin]
puts $report [format "skew     %7.1f" $skew]
close $report

# Judge the limits
set failures 0
if {[llength $missing]} {
  puts "clock: FAIL [llength $missing] sinks without an arrival, [lrange $missing 0 4]"
  incr failures
}
if {[llength $macro_pins] != 43} {
  puts "clock: FAIL [llength $macro_pins] macro clock pins found, 43 expected"
  incr failures
}
puts [format "clock: %s insertion %.1f to %.1f ps over %d sinks, skew %.1f ps" $corner $earliest $latest [dict size $arrivals] $skew]
if {$latest > $insertion_limit} {
  puts [format "clock: FAIL insertion %.1f ps at %s is over %.0f ps" $latest $latest_pin $insertion_limit]
  incr failures
}
if {$skew > $skew_limit} {
  puts [format "clock: FAIL skew %.1f ps between %s and %s is over %.0f ps" $skew $latest_pin $earliest_pin $skew_limit]
  incr failures
}
if {$failures} { exit 1 }
puts "clock: $corner corner within $insertion_limit ps and $skew_limit ps"
