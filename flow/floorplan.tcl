# Floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design wsched
read_constraints

# Measure the netlist
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Use the 3:2 core fixed at RTL freeze
# At freeze, 7,914.5 um2 of cells and 6,326.1 um2 of macros at 52% gave 500 rows, 202.5 x 135.0 um.
# The row count is even so that the width, 7.5 sites a row, is a whole number of sites.
set utilization 0.52
set row_height 0.270
set site_width 0.054
set core_target [expr {($cell_area + $macro_area) / $utilization}]
# Take the row count from FLOW_CORE_ROWS where a level sets one
set rows 500
if {[info exists ::env(FLOW_CORE_ROWS)] && $::env(FLOW_CORE_ROWS) ne ""} { set rows $::env(FLOW_CORE_ROWS) }
set sites [expr {$rows * 15 / 2}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Keep the die at 3:2 as well
# The margin is a multiple of both the row height and the M4 pitch, so that macros snapped to
# the core's 2.16 um grid have their M4 pins on tracks and stand on row boundaries.
set margin_y 2.160
set margin_x [expr {1.5 * $margin_y}]
make_core_rows asap7sc7p5t $rows $sites [list $margin_y $margin_y $margin_x $margin_x]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Log the derived sizes
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($units)}]
set core_y [expr {[$core yMin] / double($units)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, target core %.1f um2" $cell_area $macro_area $core_target]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
  $core_width $core_height $rows $sites [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
puts [format "floorplan: starting utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan.rpt w]
puts $report "cell_area_um2 $cell_area"
puts $report "macro_area_um2 $macro_area"
puts $report "core_width_um $core_width"
puts $report "core_height_um $core_height"
close $report

# Macro queries
# Flattened names use either . or / between levels.
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set match [regexp -inline $pattern [$inst getName]]
    if {[[$inst getMaster] isBlock] && [llength $match]} {
      lappend found [lindex $match end] $inst
    }
  }
  return $found
}

# Place a macro on the core's grid and fix it
proc place_at {inst x y orientation {grid_x 0.054} {grid_y 2.160}} {
  set x [expr {$::core_x + round(($x - $::core_x) / $grid_x) * $grid_x}]
  set y [expr {$::core_y + round(($y - $::core_y) / $grid_y) * $grid_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-45s %-18s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] $orientation $x $y]
}

# Droop and temperature sensor
# Its centre is fixed at 40% of the width and 30% of the height, with a 3 um hard placement halo.
# The fractions are of the die, the block's outline. It is snapped by at most half an M4 pitch.
set sensor [lindex [find_macros {^u_throttle[./]u_sensor$}] 1]
if {$sensor eq ""} { error "floorplan: sensor u_throttle/u_sensor not found" }
set sensor_master [$sensor getMaster]
set sensor_width [expr {[$sensor_master getWidth] / double($units)}]
set sensor_height [expr {[$sensor_master getHeight] / double($units)}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]
place_at $sensor [expr {0.4 * $die_width - $sensor_width / 2.0}] [expr {0.3 * $die_height - $sensor_height / 2.0}] R0 0.054 0.048
set sensor_box [$sensor getBBox]
set sensor_x [expr {[$sensor_box xMin] / double($units)}]
set sensor_y [expr {[$sensor_box yMin] / double($units)}]
puts [format "floorplan: sensor centre (%.3f, %.3f), %.2f%% and %.2f%% of the die" \
  [expr {$sensor_x + $sensor_width / 2.0}] [expr {$sensor_y + $sensor_height / 2.0}] \
  [expr {100.0 * ($sensor_x + $sensor_width / 2.0) / $die_width}] [expr {100.0 * ($sensor_y + $sensor_height / 2.0) / $die_height}]]
set halo 3.0

# Cut the rows around the sensor first, so that its halo can be wider than the SRAMs'
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo
odb::dbBlockage_create $block \
  [expr {round(($sensor_x - $halo) * $units)}] [expr {round(($sensor_y - $halo) * $units)}] \
  [expr {round(($sensor_x + $sensor_width + $halo) * $units)}] [expr {round(($sensor_y + $sensor_height + $halo) * $units)}]

set regfile_width 8.360
set regfile_height 28.000
set ram_width 16.720
set ram_height 42.000
set channel 18.0

# PC banks
# Lanes 0 to 15 (i 0 to 7) stand west and 16 to 31 east, each bank two columns of four macros
# flush with the core's edge. Macro pins are on the left edge, so the west bank is mirrored to
# face the centre, and a logic channel between the columns takes the outer column's search.
set pc_macros [find_macros {^u_lanes[./]g_pc_bank\\?\[(\d+)\\?\][./]u_pc_ram[./]u_macro$}]
if {[dict size $pc_macros] != 16} { error "floorplan: found [dict size $pc_macros] PC macros, expected 16" }
set column_bottom [expr {$core_y + ($core_height - 4 * $regfile_height) / 2.0}]
dict for {index inst} $pc_macros {
  set bank [expr {$index / 8}]
  set column [expr {($index % 8) / 4}]
  set row [expr {$index % 4}]
  set y [expr {$column_bottom + $row * $regfile_height}]
  if {$bank == 0} {
    set x [expr {$core_x + $column * ($regfile_width + $channel)}]
    place_at $inst $x $y MY
  } else {
    set x [expr {$core_x + $core_width - $regfile_width - $column * ($regfile_width + $channel)}]
    place_at $inst $x $y R0
  }
}
set east_bank_edge [expr {$core_x + $core_width - 2 * $regfile_width - $channel}]

# Instruction buffer and warp contexts
# Four macros along the north edge above the intake, the buffer halves in the middle, each
# with its pins towards the centre line.
set north_names {
  0 {^u_intake[./]u_ctxa_ram[./]u_macro$}
  1 {^u_intake[./]u_ib_ram_lo[./]u_macro$}
  2 {^u_intake[./]u_ib_ram_hi[./]u_macro$}
  3 {^u_branch[./]u_ctxb_ram[./]u_macro$}
}
set pair_width [expr {2 * $regfile_width + $channel}]
set north_width [expr {2 * $pair_width + $channel}]
set north_left [expr {$core_x + ($core_width - $north_width) / 2.0}]
set north_y [expr {$core_y + $core_height - $regfile_height - 2.0}]
dict for {slot pattern} $north_names {
  set found [find_macros $pattern]
  if {[dict size $found] != 1} { error "floorplan: no single macro matches $pattern" }
  set inst [lindex $found 1]
  set pair [expr {$slot / 2}]
  set x [expr {$north_left + $pair * ($pair_width + $channel) + ($slot % 2) * ($regfile_width + $channel)}]
  place_at $inst $x $north_y [expr {$slot < 2 ? "MY" : "R0"}]
}

# Barrier masks
# Stacked between the east bank and the centre from the banks' bottom edge, pins facing the
# centre. Two of them with a channel would not fit under the north macros.
set barrier_macros [find_macros {^u_barrier[./]g_bar_bank\\?\[(\d+)\\?\][./]u_bar_ram[./]u_macro$}]
if {[dict size $barrier_macros] != 2} { error "floorplan: found [dict size $barrier_macros] barrier macros, expected 2" }
set barrier_x [expr {$east_bank_edge - $channel - $ram_width}]
set barrier_pitch [expr {ceil($ram_height / 2.160) * 2.160}]
dict for {index inst} $barrier_macros {
  place_at $inst $barrier_x [expr {$column_bottom + $index * $barrier_pitch}] R0
}

# Rows, taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# Pins by interface
# The clock enters at the middle of the south edge. The north, south and east edges carry the
# core's interfaces and the west edge the ring and its chain, 5 um clear of the corners.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2.0}] 0.0] -force_to_die_boundary
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
set north_pins [port_names {dec_* launch_* fetch_*}]
set south_pins [port_names {iss_* credit_return* rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set east_pins [port_names {wb_* br_*}]
set west_pins [port_names {ring_* scan_in[8] scan_out[8]}]
set_io_pin_constraint -pin_names $north_pins -region top:5-[expr {$die_width - 5}]
set_io_pin_constraint -pin_names $south_pins -region bottom:5-[expr {$die_width - 5}]
set_io_pin_constraint -pin_names $east_pins -region right:5-[expr {$die_height - 5}]
set_io_pin_constraint -pin_names $west_pins -region left:5-[expr {$die_height - 5}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

flow_hook floorplan

save_stage floorplan
