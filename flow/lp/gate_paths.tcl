# Clock gate enable paths at one corner

# Read one corner alone, as sign-off times it, with an extraction where one is given
# A database from before the clock tree is timed with ideal clocks.
set corner $::env(PATHS_CORNER)
set flow_corners [list $corner]
set ::clock_tree_built [expr {[file tail $::env(PATHS_DB)] ne "place.odb"}]
source [file join [file dirname [info script]] .. setup.tcl]
read_db $::env(PATHS_DB)
read_sdc $::sdc_dir/func.sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {$::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
  set parasitics "parasitics from $::env(PATHS_SPEF)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated parasitics"
}

# Derate the SRAM views as sign-off does
foreach macro {fakeregfile_64x64 fakeram_256x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells $macro/$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells $macro/$macro]
}

# Sort the clock gates into those that clock a macro and those that clock registers
set macro_gates {}
set register_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set output [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]
  set loads [get_cells -of_objects [get_pins -of_objects $output -filter "direction == input"]]
  set drives_macro 0
  foreach load $loads {
    if {[get_property $load ref_name] in {fakeregfile_64x64 fakeram_256x64}} { set drives_macro 1 }
  }
  set pin [get_pins -of_objects $gate -filter "name == ENA"]
  if {$drives_macro} { lappend macro_gates $pin } else { lappend register_gates $pin }
}
if {![llength $macro_gates] && ![llength $register_gates]} {
  error "paths: no clock gate found in $::env(PATHS_DB)"
}

# Report the block's worst slacks at this corner
set failures 0
set report [open $::env(PATHS_REPORT) w]
puts $report "# class pins slack_ps startpoint endpoint ($corner corner, func mode, $parasitics)"
set summary [format "paths: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts $report "# [string range $summary 7 end]"
puts $summary

# Report the worst setup and hold path of each class of gate enables
proc worst {report name pins} {
  foreach delay {max min} check {setup hold} {
    if {![llength $pins]} {
      puts $report "${name}_$check 0 - - -"
      continue
    }
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      puts $report "${name}_$check [llength $pins] untimed - -"
      puts "paths: FAIL the $name enables are untimed for $check"
      incr ::failures
      continue
    }
    set path [lindex $paths 0]
    set line [format "%s_%s %d %.1f %s %s" $name $check [llength $pins] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $report $line
    puts "paths: $line"
  }
}
worst $report macro_gate_enables $macro_gates
worst $report register_gate_enables $register_gates

# Report context B's read into the stage-3 candidates beside them
set ctxb [get_cells u_branch.u_ctxb_ram.u_macro]
set candidates [get_pins -of_objects [get_cells u_lanes.stage3_pc*] -filter "direction == input"]
set paths [find_timing_paths -through [get_pins -of_objects $ctxb -filter "direction == output"] -to $candidates \
  -path_delay max -group_path_count 1]
if {[llength $paths]} {
  set path [lindex $paths 0]
  set line [format "context_b_read_to_stage3_setup - %.1f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $report $line
  puts "paths: $line"
} else {
  puts "paths: FAIL no path from context B's read into the stage-3 candidates"
  incr failures
}
close $report
puts "paths: wrote $::env(PATHS_REPORT)"
if {$failures} { exit 1 }
