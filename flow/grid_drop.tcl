# Grid drop of a stage

set flow_corners {typical}
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/$::env(CHECK_STAGE).odb
read_constraints

set block [ord::get_db_block]
set out_dir $::env(DROP_DIR)
file mkdir $out_dir

# Read the instance powers of a sign-off power run
# A cell that the run did not hold, such as a buffer of a later layout, takes the mean power of its
# master there. Each macro adds the power that the limits assume for it.
set powers [dict create]
set master_sum [dict create]
set master_count [dict create]
set channel [open $::env(DROP_POWERS)]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "drop: $::env(DROP_POWERS) does not start with the power table's header"
}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name master internal switching leakage total
  if {![string is double -strict $total]} { error "drop: unreadable power line '$line'" }
  dict set powers $name $total
  dict incr master_count $master
  if {![dict exists $master_sum $master]} { dict set master_sum $master 0.0 }
  dict set master_sum $master [expr {[dict get $master_sum $master] + $total}]
}
close $channel
set macro_watts {fakeregfile_64x64 2.0e-3 fakeram_256x64 4.0e-3 droop_temp_sensor 1.5e-3}

# Set every instance's power
set total 0.0
set taken 0
set estimated 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
    incr taken
  } elseif {[dict exists $master_count $master]} {
    set watts [expr {[dict get $master_sum $master] / [dict get $master_count $master]}]
    incr estimated
  } else {
    set watts 0.0
  }
  if {[dict exists $macro_watts $master]} { set watts [expr {$watts + [dict get $macro_watts $master]}] }
  if {$watts > 0} { set_pdnsim_inst_power -inst $name -power $watts -corner typical }
  set total [expr {$total + $watts}]
}
puts [format "drop: %.3f mW over %d instances from the run, %d by their master's mean" [expr {$total * 1e3}] $taken $estimated]

# Feed each net at the bump points of the sign-off configuration
# Each point is a 1 um source on the net's M9 strap.
set channel [open $::env(DROP_SOURCES)]
set text [read $channel]
close $channel
set supplies {VDD 0.7 VSS 0.0 VDDS 0.7}
foreach {net volts} $supplies {
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} { error "drop: no sources.$net in $::env(DROP_SOURCES)" }
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
  if {![llength $points]} { error "drop: sources.$net holds no M9 point" }
  set file [open $out_dir/$net.vsrc w]
  foreach {- x y} $points { puts $file "$x, $y, 1.0, $volts" }
  close $file
  set_pdnsim_net_voltage -net $net -voltage $volts -corner typical
  analyze_power_grid -net $net -corner typical -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$net.voltage.csv
}

# Report the worst pin of each net
foreach {net volts} $supplies {
  set channel [open $out_dir/$net.voltage.csv]
  gets $channel
  set worst 0.0
  set where ""
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} { set worst $drop; set where [lrange $fields 0 end-1] }
  }
  close $channel
  puts [format "drop: %-4s worst %.2f mV (%.2f%%) at %s" $net [expr {$worst * 1e3}] [expr {100 * $worst / 0.7}] $where]
}
