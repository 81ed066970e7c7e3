# Power grid hook of the compact level

# Redefine the grid from the start
# The level keeps release 1.5's domains, SRAM and sensor grids. Its core grid adds M9 edge straps
# of both nets under the edge bump pads, which the 3:2 shrink brings over the last 2.85 um of the
# core on the west and 1.88 um on the east.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDS

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_width [expr {[[$block getCoreArea] dx] / double($units)}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}

# Lay M6 on the sensor's middle VSS pin
# The logic VSS straps on M6 carry the sensor's ground current out of its keep-out. One of them
# runs on the middle VSS pin, 8.5 um above the sensor's edge, and the others clear its VDDS pins.
set sensor [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "droop_temp_sensor" ? $inst : [continue]} }] 0]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]
set sensor_bottom [expr {[[$sensor getBBox] yMin] / double($units)}]
set m6_offset [expr {fmod($sensor_bottom + 8.5 - 0.384 - $core_bottom, 5.4)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset -nets {VDD VSS}
puts [format "compact: M6 offset %.3f um, a VSS strap on the sensor's pin at %.3f um" $m6_offset [expr {$sensor_bottom + 8.5}]]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 1.0 -nets {VDD VSS}


# Narrow M8 straps
# Below the sensor, the logic M9 straps in the VDDS band are cut back to stubs that end 6.8 um
# above the die's edge, so a whole M8 strap of each net must lie under them to tie them. Straps
# under 1 um wide need 0.5 um of spacing instead of 1 um, which keeps a third of M8 for each net.
add_pdn_stripe -grid core -layer M8 -width 0.99 -spacing 0.5 -pitch 2.98 -offset 0.6 -nets {VSS VDD}

# M9: a narrow pair at each edge, the regular pairs between them
# An offset places a pair's first strap by its centre, and must leave the pair inside the core.
set edge_width 0.6
set edge_spacing 0.5
set edge_offset 0.4
set width 2.0
set spacing 1.0
set pitch 6.0
set offset 4.0
set east_offset [expr {$core_width - 2 * $edge_width - $edge_spacing}]
set pairs [expr {int(floor(($east_offset - $spacing - $offset - 2 * $width - $spacing) / $pitch)) + 1}]
add_pdn_stripe -grid core -layer M9 -width $edge_width -spacing $edge_spacing -pitch $pitch -offset $edge_offset \
  -number_of_straps 1 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -number_of_straps $pairs -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $edge_width -spacing $edge_spacing -pitch $pitch -offset $east_offset \
  -number_of_straps 1 -nets {VDD VSS}
puts [format "compact: M9 edge pairs at %.3f and %.3f um into the core, %d regular pairs between them" \
  $edge_offset $east_offset $pairs]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid, as release 1.5's
define_pdn_grid -name srams -macro -cells {fakeregfile_64x64 fakeram_256x64} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3 -nets {VDD VSS}
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Sensor grid, as release 1.5's
define_pdn_grid -name sensor -macro -cells droop_temp_sensor -halo {3 3 3 3} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.5 -pitch 6.0 -offset 1.0 -nets {VDDS VSS}
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 1.0 -pitch 6.0 -offset 1.0 -nets {VDDS VSS}
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -spacing 1.0 -pitch 6.0 -offset 1.0 -nets {VDDS VSS}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
