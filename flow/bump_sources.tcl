# Bump feed points for the drop analysis

source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/$::env(CHECK_STAGE).odb
if {[info exists ::env(CHECK_CASE)]} {
  puts "bump: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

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

# Find the M9 straps of each net that M8 to M9 vias tie to the grid below
# A strap in the margin, or one whose vias were lost, carries no current into the block, so a
# pad over it feeds nothing.
proc straps {net_name} {
  set wires {}
  set vias {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        if {[[$via getTopLayer] getName] eq "M9"} { lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] }
      } elseif {[$sbox getTechLayer] eq $::m9} {
        lappend wires [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set found {}
  foreach wire $wires {
    lassign $wire x0 y0 x1 y1
    set ties 0
    foreach via $vias {
      lassign $via vx0 vy0 vx1 vy1
      if {$vx1 > $x0 && $vx0 < $x1 && $vy1 > $y0 && $vy0 < $y1} { incr ties }
    }
    set strap [list [expr {($x0 + $x1) / 2.0 / $::units}] [expr {$y0 / $::units}] [expr {$y1 / $::units}] $ties]
    if {$ties} { lappend found $strap } else { lappend ::untied($net_name) $strap }
  }
  return $found
}
set straps_of [dict create VDD [straps VDD] VSS [straps VSS] VDDS [straps VDDS]]

# Put a feed point on each strap under each pad
set sources {VDD {} VSS {} VDDS {}}
set sites {VDD 0 VSS 0 VDDS 0}
set site_rows {}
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
    set straps 0
    foreach strap [dict get $straps_of $net] {
      lassign $strap strap_x low high
      if {abs($strap_x - $x) > $pad_width / 2.0} continue
      set before $points
      for {set step -3} {$step <= 3} {incr step} {
        set point_y [expr {$y + 2.0 * $step}]
        if {$point_y < $low || $point_y > $high} continue
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        incr points
      }
      if {$points > $before} { incr straps }
    }
    if {!$points} {
      set loose [lmap strap [expr {[info exists ::untied($net)] ? $::untied($net) : {}}] {
        expr {abs([lindex $strap 0] - $x) <= $pad_width / 2.0 ? [format %.3f [lindex $strap 0]] : [continue]} }]
      error [format "bump: no tied %s strap under the site at (%.3f, %.3f)%s" $net $x $y \
        [expr {[llength $loose] ? ", only untied straps at x [join $loose {, }] um" : ""}]]
    }
    dict incr sites $net
    lappend site_rows [format "%s,%.3f,%.3f,%d,%d" $net $x $y $straps $points]
    puts [format "bump: %-4s site at (%.3f, %.3f) feeds %d points on %d tied straps" $net $x $y $points $straps]
  }
}

# Write the table for the sign-off configuration
set report_dir [expr {[info exists ::env(BUMP_DIR)] ? $::env(BUMP_DIR) : "$build_dir/reports"}]
file mkdir $report_dir
set output [open $report_dir/bump_sources.toml w]
puts $output "# written by flow/bump_sources.tcl"
dict for {net points} $sources {
  puts $output "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $output
set output [open $report_dir/bump_sites.csv w]
puts $output "net,x_um,y_um,tied_straps,points"
puts $output [join $site_rows "\n"]
close $output
dict for {net count} $sites { puts "bump: $count $net sites" }
