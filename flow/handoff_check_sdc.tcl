# Hand-off constraints against the netlist

set view_dir $::env(VIEW_DIR)
set mode $::env(CHECK_MODE)
source [file join [file dirname [info script]] setup.tcl]
read_verilog $view_dir/wsched.v
link_design wsched

# Read the mode's constraints and keep every message
# A name that matches nothing is only a warning to the timer, so any warning fails here.
set sdc $view_dir/wsched_$mode.sdc
set handle [open $sdc]
set queries [regexp -all {\[get_(ports|pins|cells|nets|clocks|lib_cells)\M} [read $handle]]
close $handle
if {[catch { with_output_to_variable messages { read_sdc $sdc } } error]} {
  puts "  FAIL  wsched_$mode.sdc stops: $error"
  exit 1
}
set warnings [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]
foreach line $warnings { puts "  FAIL  wsched_$mode.sdc: $line" }
if {[llength $warnings]} {
  puts "sdc: wsched_$mode.sdc does not read cleanly against wsched.v"
  exit 1
}
puts "  ok    wsched_$mode.sdc: $queries object queries, each matches the netlist, no warning"
puts "sdc: wsched_$mode.sdc reads cleanly against wsched.v"
