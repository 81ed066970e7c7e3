# Floorplan and scan check

source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/$::env(CHECK_STAGE).odb
if {[info exists ::env(CHECK_CASE)]} {
  puts "check: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
set failures 0

proc expect {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $text"
  } else {
    puts "  FAIL  $text"
    incr ::failures
  }
}

proc um {value} { expr {$value / $::units} }

# Outline and utilization
# The outline is 3:2 and was sized for 52% of the core from the synthesized netlist. Placement
# adds scan flops, taps and buffers; 70% is where routing of this block would get hard.
# The 950 MHz grade keeps release 1.3's core and die, but synthesis at its shorter period adds more
# area than the 52% window allows. The grade is held to those sizes instead, and its starting
# utilization is only reported.
# The compact level has an outline of its own, held to the locked area ceiling instead.
set grade [expr {[info exists ::env(CHECK_GRADE)] ? $::env(CHECK_GRADE) : ""}]
if {$grade ni {"" fast compact}} { error "check: no grade named $grade" }
puts "check: outline and utilization"
expect {abs($die_width / $die_height - 1.5) < 0.002} [format "die %.3f x %.3f um is 3:2" $die_width $die_height]
set report [open $build_dir/reports/floorplan.rpt r]
set sizes [read $report]
close $report
set start [expr {([dict get $sizes cell_area_um2] + [dict get $sizes macro_area_um2]) / ([um [$core dx]] * [um [$core dy]])}]
if {$grade eq "fast"} {
  foreach {name box width height} [list core $core 202.5 135.0 die $die 208.98 139.32] {
    expect {[$box dx] == round($width * $units) && [$box dy] == round($height * $units)} \
      [format "%s %.3f x %.3f um is release 1.3's %s x %s um" $name [um [$box dx]] [um [$box dy]] $width $height]
  }
  puts [format "  info  starting utilization %.1f%%, without a bound for the grade" [expr {100 * $start}]]
} elseif {$grade eq "compact"} {
  set area [expr {$die_width * $die_height}]
  expect {$area <= 25650.0} [format "die area %.1f um2 is at most 25,650 um2" $area]
  puts [format "  info  core %.3f x %.3f um, %d rows" [um [$core dx]] [um [$core dy]] [expr {round([um [$core dy]] / 0.270)}]]
  puts [format "  info  starting utilization %.1f%%, without a bound for the level" [expr {100 * $start}]]
} else {
  expect {abs($start - 0.52) <= 0.005} [format "starting utilization %.1f%% is 52%%" [expr {100 * $start}]]
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
expect {$placed <= 0.70} [format "placed utilization %.1f%% is at most 70%%" [expr {100 * $placed}]]

# Threshold voltage mix
set slvt 0
set counted_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr counted_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
expect {$slvt <= 0.35 * $counted_cells} [format "SLVT on %.1f%% of %d cells, at most 35%%" [expr {100.0 * $slvt / $counted_cells}] $counted_cells]

# Macros by query
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set match [regexp -inline $pattern [$inst getName]]
    if {[llength $match] && [[$inst getMaster] isBlock]} { dict set found [lindex $match end] $inst }
  }
  return $found
}
proc centre_x {inst} { set box [$inst getBBox]; expr {([$box xMin] + [$box xMax]) / 2.0 / $::units} }
proc centre_y {inst} { set box [$inst getBBox]; expr {([$box yMin] + [$box yMax]) / 2.0 / $::units} }

# Macro orientation and banks
# Every SRAM has its pins on one side edge, which faces the centre line: R0 east of it, MY west.
puts "check: macros"
set middle [expr {$die_width / 2.0}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeregfile_64x64 fakeram_256x64}} continue
  set side [expr {[centre_x $inst] > $middle ? "east" : "west"}]
  set facing [expr {$side eq "east" ? "R0" : "MY"}]
  expect {[$inst getOrient] eq $facing} "[$inst getName] stands $side of the centre as [$inst getOrient]"
}
set pc [macros_of {^u_lanes[./]g_pc_bank\\?\[(\d+)\\?\][./]u_pc_ram[./]u_macro$}]
expect {[dict size $pc] == 16} "16 PC macros found"
set columns {}
dict for {index inst} $pc {
  set bank [expr {$index < 8 ? "west" : "east"}]
  expect {($bank eq "west") == ([centre_x $inst] < $middle)} "PC macro $index in the $bank bank"
  dict lappend columns $bank [format %.3f [centre_x $inst]]
}
foreach bank {west east} {
  set xs [lsort -unique [dict get $columns $bank]]
  expect {[llength $xs] == 2} "$bank bank stands in two columns"
  if {[llength $xs] == 2} {
    set gap [expr {abs([lindex $xs 1] - [lindex $xs 0]) - 8.36}]
    expect {$gap >= 14.0} [format "$bank bank has a %.1f um logic channel between its columns" $gap]
  }
}
foreach pattern {
  {^u_intake[./]u_ib_ram_lo[./]u_macro$} {^u_intake[./]u_ib_ram_hi[./]u_macro$}
  {^u_intake[./]u_ctxa_ram[./]u_macro$} {^u_branch[./]u_ctxb_ram[./]u_macro$}
} {
  set inst [lindex [macros_of $pattern] 1]
  expect {$inst ne "" && [centre_y $inst] > 0.75 * $die_height} "[regsub -all {\^|\$|\[\./\]} $pattern /] near the north edge"
}
set barrier [macros_of {^u_barrier[./]g_bar_bank\\?\[(\d+)\\?\][./]u_bar_ram[./]u_macro$}]
set east_inner [tcl::mathfunc::min {*}[dict get $columns east]]
dict for {index inst} $barrier {
  expect {[centre_x $inst] > $middle && [centre_x $inst] < $east_inner} "barrier macro $index between the centre and the east bank"
}

# Sensor position and keep-outs
puts "check: sensor"
set sensor [lindex [macros_of {^u_throttle[./]u_sensor()$}] 1]
expect {$sensor ne ""} "sensor u_throttle/u_sensor found"
if {$sensor ne ""} {
  set box [$sensor getBBox]
  set x_share [expr {[centre_x $sensor] / $die_width}]
  set y_share [expr {[centre_y $sensor] / $die_height}]
  expect {abs([centre_x $sensor] - 0.4 * $die_width) < 0.06} [format "sensor centre at %.2f%% of the width" [expr {100 * $x_share}]]
  expect {abs([centre_y $sensor] - 0.3 * $die_height) < 0.06} [format "sensor centre at %.2f%% of the height" [expr {100 * $y_share}]]
  set halo [expr {round(3.0 * $units)}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[$b xMin] <= $x0 && [$b yMin] <= $y0 && [$b xMax] >= $x1 && [$b yMax] >= $y1 && ![$blockage isSoft]} { set covered 1 }
  }
  expect {$covered} "a hard placement blockage covers the sensor and its 3 um halo"
  set intruders 0
  foreach inst [$block getInsts] {
    if {$inst eq $sensor || ![$inst isPlaced]} continue
    set b [$inst getBBox]
    if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} { incr intruders }
  }
  expect {$intruders == 0} "no cell within the sensor's halo ($intruders found)"
  set obstructed {}
  foreach obs [[$sensor getMaster] getObstructions] {
    set layer [$obs getTechLayer]
    if {$layer ne "NULL" && [$obs getDX] >= [[$sensor getMaster] getWidth] - 200 && [$obs getDY] == [[$sensor getMaster] getHeight]} {
      lappend obstructed [$layer getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5} {
    expect {$layer in $obstructed} "sensor LEF obstructs $layer over the macro"
  }
  set vdd_inside 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} { incr vdd_inside }
    }
  }
  expect {$vdd_inside == 0} "no VDD strap or via over the sensor and its halo ($vdd_inside found)"
  set vdds [[$sensor findITerm VDDS] getNet]
  expect {$vdds ne "NULL" && [$vdds getName] eq "VDDS" && [llength [$vdds getBTerms]]} "sensor VDDS on its own net with block pins"
  set vss [[$sensor findITerm VSS] getNet]
  expect {$vss ne "NULL" && [$vss getName] eq "VSS"} "sensor VSS on the shared VSS"
}

# Pins by interface
# The clock enters at the middle of the south edge; every other port stands on its interface's edge.
puts "check: pins"
set sides {
  north {dec_* launch_* fetch_*}
  south {iss_* credit_return* clk rst_n scan_en test_mode {scan_in\[[0-7]\]} {scan_out\[[0-7]\]}}
  east  {wb_* br_*}
  west  {ring_* {scan_in\[8\]} {scan_out\[8\]}}
}
set wrong {}
set counted 0
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set expected $side } }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$y <= [$die yMin] + 1000} { set actual south } elseif {$y >= [$die yMax] - 1000} { set actual north } \
    elseif {$x <= [$die xMin] + 1000} { set actual west } elseif {$x >= [$die xMax] - 1000} { set actual east } else { set actual inside }
  if {$expected ne $actual} { lappend wrong "$name ($actual, not $expected)" }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set level [[$pin_box getTechLayer] getRoutingLevel]
      if {$level < 1 || $level > 7} { lappend high $name }
    }
  }
  incr counted
}
expect {[llength $wrong] == 0} "$counted signal pins on their interface's edge [lrange $wrong 0 5]"
expect {[llength $high] == 0} "signal pins on M1 to M7 [lrange $high 0 5]"
set clock_box [[$block findBTerm clk] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $units}]
expect {abs($clock_x - $die_width / 2.0) < 1.0} [format "clk at %.2f um of a %.2f um south edge" $clock_x $die_width]

# Routing layers
puts "check: routing layers"
set top [$block getMaxRoutingLayer]
set bottom [$block getMinRoutingLayer]
expect {$top >= 1 && $top <= 7} "signal routing ends at M$top"
expect {$bottom >= 1} "signal routing starts at M$bottom"

# Scan flops and chains
# Every flop but the synchronizers' asynchronous-reset ones is a scan flop with SE on scan_en.
# Chains are judged once any scan input is connected. Spare flops, named spare_* with every input
# on a tie cell's net, are left out of both rules. A spare-named flop with an input off a tie cell
# is judged like the rest and is reported as well, unless the layout's table of used spares lists
# it, which makes it a functional flop.
puts "check: scan"
# The enable may pass the buffers and inverter pairs that placement added; trace each SE back
# through them and count the inversions.
proc driving_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [list [[lindex $ports 0] getName] [expr {$inversions % 2}]] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName] kind]} { return "" }
    if {$kind eq "INV"} { incr inversions }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
# Name the first four of a list
proc listed {names} {
  if {[llength $names] == 0} { return "" }
  return ": [join [lrange $names 0 3] {, }]"
}
# Tell whether a tie cell drives a net
proc tied {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
# Spare flops that a metal-only change wired up, from its table of used spares
set used_spares {}
if {[file exists $build_dir/reports/used_spares.csv]} {
  set table [open $build_dir/reports/used_spares.csv]
  set lines [split [string trim [read $table]] "\n"]
  close $table
  set header [split [lindex $lines 0] ,]
  set name_column [lsearch -exact $header name]
  set master_column [lsearch -exact $header master]
  if {$name_column < 0 || $master_column < 0} { error "check: the table of used spares has no name or master column" }
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[string match SDF* [lindex $fields $master_column]]} { dict set used_spares [lindex $fields $name_column] 1 }
  }
}
set plain {}
set off_enable {}
set scan_flops {}
set spares 0
set untied_spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASR* $master]} continue
  if {[regexp {^DFF|^DHL|^DLL} $master]} { lappend plain [$inst getName] }
  if {![string match SDF* $master]} continue

  # Leave out spare flops whose inputs are all tied, unless the table of used spares lists them
  if {[string match spare_* [$inst getName]] && ![dict exists $used_spares [$inst getName]]} {
    set untied {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![tied [$iterm getNet]]} { lappend untied [[$iterm getMTerm] getName] }
    }
    if {[llength $untied] == 0} { incr spares; continue }
    lappend untied_spares "[$inst getName] ([join $untied {, }])"
  }

  lappend scan_flops $inst
  if {[driving_port [[$inst findITerm SE] getNet]] ne {scan_en 0}} { lappend off_enable [$inst getName] }
}
expect {[llength $plain] == 0} "[llength $scan_flops] scan flops, [llength $plain] plain flops or latches [lrange $plain 0 3]"
expect {[llength $untied_spares] == 0} [format "%d spare %s left out of the scan rules with every input tied, %d spare-named %s kept in with an input not tied%s" \
  $spares [expr {$spares == 1 ? "flop" : "flops"}] [llength $untied_spares] [expr {[llength $untied_spares] == 1 ? "flop" : "flops"}] \
  [listed $untied_spares]]
if {[dict size $used_spares]} {
  puts "  info  [dict size $used_spares] used spare flops judged as functional flops: [join [dict keys $used_spares] {, }]"
}
expect {[llength $off_enable] == 0} "every scan enable on scan_en ([llength $off_enable] off it[listed $off_enable])"
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {$stitched == 0} {
  puts "  NOT CHECKED  chains: no scan input is connected yet; they are stitched after the first global placement"
} else {
  # Follow each chain from scan_in[k] through buffers, inverters and scan flops to scan_out[k]
  # The search from each net goes through the buffers that repair put on the functional nets, and
  # must meet exactly one scan input or the chain's output port.
  proc next_stop {net} {
    set pending [list $net]
    set found {}
    for {set steps 0} {[llength $pending] && $steps < 256} {incr steps} {
      set pending [lassign $pending current]
      foreach bterm [$current getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
          }
        }
      }
    }
    return $found
  }
  proc clock_port_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set ports [$net getBTerms]
      if {[llength $ports]} { return [[lindex $ports 0] getName] }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { return "" }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        return ""
      }
    }
    return ""
  }
  set visited 0
  set on_chain {}
  set lengths {}
  foreach chain {0 1 2 3 4 5 6 7 8} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ends ""
    set clocks {}
    set last ""
    for {set guard 0} {$net ne "NULL" && $guard < 100000} {incr guard} {
      set stops [next_stop $net]
      if {[llength $stops] != 1} {
        set ends [expr {[llength $stops] ? "[llength $stops] loads" : "nothing"}]
        break
      }
      lassign [lindex $stops 0] kind item
      if {$kind eq "port"} { set ends $item; break }
      incr length
      set last $item
      dict set on_chain $item 1
      dict set clocks [clock_port_of [[$item findITerm CLK] getNet]] 1
      set net [[$item findITerm QN] getNet]
    }
    incr visited $length
    if {$chain < 8} { lappend lengths $length }
    set clock_name [expr {$chain == 8 ? "ring_clk" : "clk"}]
    expect {$ends eq "scan_out\[$chain\]"} "chain $chain runs from scan_in\[$chain\] to $ends through $length flops"
    expect {[dict keys $clocks] eq $clock_name} "chain $chain stays on $clock_name ([dict keys $clocks])"
    set last_name [expr {$last eq "" ? "" : [$last getName]}]
    expect {![string match {*_sync.stage_one*} $last_name]} "chain $chain ends on $last_name, no synchronizer's first stage"
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  expect {$longest - $shortest <= 2} "core chains hold $shortest to $longest flops"
  set missing {}
  foreach inst $scan_flops {
    if {![dict exists $on_chain $inst]} { lappend missing [$inst getName] }
  }
  expect {$visited == [llength $scan_flops] && [llength $missing] == 0} \
    "the chains hold all [llength $scan_flops] scan flops ($visited found, [llength $missing] missing[listed $missing])"
}

if {$failures} {
  puts "check: $failures targets missed"
  exit 1
}
puts "check: every target met"
