# Power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage scan

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Supply nets
# VDDS feeds the sensor alone. It is a secondary supply of the core domain so that pdngen can
# draw its straps, while every logic strap names VDD and VSS.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDS -inst_pattern {.*u_throttle.u_sensor$} -pin_pattern {^VDDS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDS

# Logic grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM pins
define_pdn_grid -name srams -macro -cells {fakeregfile_64x64 fakeram_256x64} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}

# Sensor grid
# The sensor's grid takes M7 to M9 over the macro and its halo, so the logic straps stop there on
# those layers. Its VDDS and VSS straps land on the sensor's M6 pins, and the logic VSS straps on
# M6 run on across the sensor and join its VSS straps.
define_pdn_grid -name sensor -macro -cells droop_temp_sensor -halo {3 3 3 3} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.5 -pitch 6.0 -offset 1.0 -nets {VDDS VSS}
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 1.0 -pitch 6.0 -offset 1.0 -nets {VDDS VSS}
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -spacing 1.0 -pitch 6.0 -offset 1.0 -nets {VDDS VSS}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

pdngen

# Cut VDD out of the sensor's keep-out
# pdngen leaves the logic M6 straps across the sensor for both nets. VDD must not pass over the
# sensor or its halo, so its M6 straps are split at the keep-out and the vias inside it removed.
proc cut_out {net_name box} {
  set net [[ord::get_db_block] findNet $net_name]
  lassign $box x0 y0 x1 y1
  set removed 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] <= $x0 || [$sbox xMin] >= $x1 || [$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} continue
      if {![$sbox isVia]} {
        set layer [$sbox getTechLayer]
        set type [$sbox getWireShapeType]
        if {[$sbox getDX] > [$sbox getDY]} {
          set pieces [list [list [$sbox xMin] [$sbox yMin] $x0 [$sbox yMax]] [list $x1 [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        } else {
          set pieces [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] $y0] [list [$sbox xMin] $y1 [$sbox xMax] [$sbox yMax]]]
        }
        foreach piece $pieces {
          lassign $piece px0 py0 px1 py1
          if {$px1 > $px0 && $py1 > $py0} { odb::dbSBox_create $swire $layer $px0 $py0 $px1 $py1 $type }
        }
      }
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
  return $removed
}
set sensor [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "droop_temp_sensor" ? $inst : [continue]} }] 0]
set sensor_box [$sensor getBBox]
set halo [expr {round(3.0 * $units)}]
set keepout [list [expr {[$sensor_box xMin] - $halo}] [expr {[$sensor_box yMin] - $halo}] \
  [expr {[$sensor_box xMax] + $halo}] [expr {[$sensor_box yMax] + $halo}]]
puts "power_grid: [cut_out VDD $keepout] VDD shapes cut at the sensor keep-out"

# VDDS pins
# pdngen makes block pins for the logic grid only, so the VDDS straps on M9 become pins here.
set vdds [$block findNet VDDS]
set vdds_port [odb::dbBTerm_create $vdds VDDS]
$vdds_port setIoType INOUT
$vdds_port setSigType POWER
set vdds_pin [odb::dbBPin_create $vdds_port]
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach swire [$vdds getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
      odb::dbBox_create $vdds_pin $m9 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
    }
  }
}
$vdds_pin setPlacementStatus FIRM

# Check every supply
foreach net {VDD VSS VDDS} {
  check_power_grid -net $net
}

save_stage power_grid
