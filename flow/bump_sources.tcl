# Bump feed points for the drop analysis

source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/$::env(CHECK_STAGE).odb

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set m9 [[[ord::get_db] getTech] findLayer M9]

# Lay the bump grid on the sensor
# Sites stand on a 40 um pitch, in a column through the sensor's centre and in rows 20 um above
# and below it. The two sites next to the sensor feed VDDS. The others alternate between VDD and
# VSS like a checkerboard. Each pad is 16 um wide and feeds every M9 strap of its net under it,
# at points 2 um apart along the strap, since the pad covers 16 um of each. A pad that reaches
# over the block's edge feeds the straps that lie under its inner part.
set bump_pitch 40.0
set pad_width 16.0
set sensor [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "droop_temp_sensor" ? $inst : [continue]} }] 0]
set box [$sensor getBBox]
set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
set width [expr {[$die dx] / $units}]
set height [expr {[$die dy] / $units}]
set first_column [expr {int(ceil((-$centre_x - $pad_width / 2.0) / $bump_pitch))}]
set first_row [expr {int(ceil((-$centre_y + $bump_pitch / 2.0 - $pad_width / 2.0) / $bump_pitch))}]

# Find the M9 straps of each net
proc straps {net_name} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $::m9} {
        lappend found [list [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $::units}] \
          [expr {[$sbox yMin] / $::units}] [expr {[$sbox yMax] / $::units}]]
      }
    }
  }
  return $found
}
set straps_of [dict create VDD [straps VDD] VSS [straps VSS] VDDS [straps VDDS]]

# Put a feed point on each strap under each pad
set sources {VDD {} VSS {} VDDS {}}
set sites {VDD 0 VSS 0 VDDS 0}
for {set column $first_column} {$centre_x + $column * $bump_pitch <= $width + $pad_width / 2.0} {incr column} {
  for {set row $first_row} {$centre_y - $bump_pitch / 2.0 + $row * $bump_pitch <= $height + $pad_width / 2.0} {incr row} {
    set x [expr {$centre_x + $column * $bump_pitch}]
    set y [expr {$centre_y - $bump_pitch / 2.0 + $row * $bump_pitch}]
    if {$column == 0 && $row in {0 1}} {
      set net VDDS
    } else {
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    }
    set points 0
    foreach strap [dict get $straps_of $net] {
      lassign $strap strap_x low high
      if {abs($strap_x - $x) > $pad_width / 2.0} continue
      for {set step -3} {$step <= 3} {incr step} {
        set point_y [expr {$y + 2.0 * $step}]
        if {$point_y < $low || $point_y > $high} continue
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        incr points
      }
    }
    if {!$points} { error "bump: no $net strap under the site at ($x, $y)" }
    dict incr sites $net
    puts [format "bump: %-4s site at (%.3f, %.3f) feeds %d points" $net $x $y $points]
  }
}

# Write the table for the sign-off configuration
set output [open $build_dir/reports/bump_sources.toml w]
puts $output "# written by flow/bump_sources.tcl"
dict for {net points} $sources {
  puts $output "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $output
dict for {net count} $sites { puts "bump: $count $net sites" }
