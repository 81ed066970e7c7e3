# Paths through the nets of a metal-only change

# Read one corner alone with the sign-off run's extraction, as sign-off times it
set corner $::env(PATHS_CORNER)
set flow_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(PATHS_DB)
read_sdc constraints/$::env(PATHS_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# Derate as sign-off does
# Sign-off adds 5% on-chip variation to every cell and wire and 10% to the SRAM views.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeregfile_64x64 fakeram_256x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells $macro/$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells $macro/$macro]
}

# Report the worst path through each load pin of the listed nets
# Setup is read at the slow corner and hold at the fast one.
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set report [open $::env(PATHS_REPORT) w]
puts $report "# net pin slack_ps startpoint endpoint ($corner corner, $::env(PATHS_MODE) mode, [expr {$delay eq "max" ? "setup" : "hold"}])"
foreach net_name $::env(PATHS_NETS) {
  set net [get_nets $net_name]
  set pins [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $pins] == 0} { error "paths: net $net_name has no loads" }
  foreach pin $pins {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $report [format "%s %s untimed - -" $net_name [get_full_name $pin]]
      continue
    }
    set path [lindex $paths 0]
    puts $report [format "%s %s %.1f %s %s" $net_name [get_full_name $pin] [expr {[get_property $path slack] * 1.0}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
puts "paths: wrote $::env(PATHS_REPORT)"
