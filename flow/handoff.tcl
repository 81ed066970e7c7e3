# Hand-off views

set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir

# Time one corner alone, from the functional constraints without port drivers
# Each corner's model is written in a session of its own, because with several corners loaded a
# model takes the slow corner's clock-to-output at the fast one.
if {$corner ne "none"} { set flow_corners [list $corner] }
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/final.odb
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# Write the corner's timing model
if {$corner ne "none"} {
  write_timing_model -library_name wsched_$corner $view_dir/wsched_$corner.lib
  puts "views: wrote $view_dir/wsched_$corner.lib"
  exit
}

# Write the abstract, the netlist and the constraints
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}
write_abstract_lef -bloat_occupied_layers $view_dir/wsched.lef
write_verilog -remove_cells $physical $view_dir/wsched.v
write_sdc $view_dir/wsched.sdc
file copy -force $build_dir/final.spef $view_dir/wsched.spef
puts "views: wrote the LEF, netlist, SDC and SPEF to $view_dir"
