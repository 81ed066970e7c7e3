# Metal-only change on the spare layout

set flow_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO2_BASE)
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports
source $::env(ECO2_EDITS)

proc um {value} { expr {$value / double($::units)} }

# Record every base net's wiring and pins, and every cell's master and place
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set base_wires [dict create]
set base_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  dict set base_wires [$net getName] [wire_shapes $net]
  dict set base_pins [$net getName] [net_pins $net]
}
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [cell_state $inst]
}
puts "eco2: base holds [dict size $base_cells] cells and [dict size $base_wires] signal nets"

# Trace the alarm flop's chain link as the final-floorplan check walks it
# From the flop's output the walk passes buffers and inverters until it meets a scan input.
proc chain_link {net} {
  set pending [list $net]
  set path {}
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found "[$inst getName]/SI"
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend path "[$inst getName] ($master)"
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  list $found $path
}
set alarm_flop [$block findInst {u_throttle.alarm$_SDFF_PP0_}]
lassign [chain_link [[$alarm_flop findITerm QN] getNet]] link_ends link_path
puts "eco2: before the edits the alarm flop's link meets [join $link_ends {, }] through [join $link_path {, }]"

# Show every used spare output reachable against the base's wiring
# The spare stage cleared M2 only over tied inputs and tie outputs. An output pin is reachable when
# M2 tracks cross its M1 shape clear of every base wire on M1 and M2 and every V1 and V2 via.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set access_bins [dict create]
proc bin_box {x0 y0 x1 y1} {
  for {set band [expr {$y0 / $::row_height}]} {$band <= $y1 / $::row_height} {incr band} {
    for {set column [expr {$x0 / $::units}]} {$column <= $x1 / $::units} {incr column} {
      dict lappend ::access_bins "$band,$column" [list $x0 $y0 $x1 $y1]
    }
  }
}
dict for {name shapes} $base_wires {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x0 y0 x1 y1
      if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
    } else {
      lassign $shape layer x0 y0 x1 y1
      if {[$layer getName] ni {M1 M2}} continue
    }
    bin_box $x0 $y0 $x1 $y1
  }
}
proc blocked {x0 y0 x1 y1} {
  for {set band [expr {$y0 / $::row_height}]} {$band <= $y1 / $::row_height} {incr band} {
    for {set column [expr {$x0 / $::units}]} {$column <= $x1 / $::units} {incr column} {
      if {![dict exists $::access_bins "$band,$column"]} continue
      foreach box [dict get $::access_bins "$band,$column"] {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} { return 1 }
      }
    }
  }
  return 0
}
set m2_tracks [lsort -integer [[$block findTrackGrid [[$db getTech] findLayer M2]] getGridY]]
proc free_tracks {iterm} {
  set count 0
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M1"} continue
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      foreach track $::m2_tracks {
        if {$track < [$rect yMin] + 9} continue
        if {$track > [$rect yMax] - 9} break
        if {![blocked [expr {[$rect xMin] - 36}] [expr {$track - 27}] [expr {[$rect xMax] + 36}] [expr {$track + 27}]]} { incr count }
      }
    }
  }
  return $count
}
set used {}
foreach {inst_name pin_name net_name} $eco2_edits {
  if {[string match spare_* $inst_name]} { dict set used $inst_name 1 }
}
set unreachable 0
foreach inst_name [dict keys $used] {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco2: no spare cell $inst_name" }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tracks [free_tracks $iterm]
    puts [format "eco2: pin access %s/%s %d free M2 tracks" $inst_name [[$iterm getMTerm] getName] $tracks]
    if {$tracks == 0} { incr unreachable }
  }
}
if {$unreachable} { error "eco2: $unreachable used spare outputs have no free M2 track" }
foreach inst_name $eco2_passed_over {
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if {![$iterm isOutputSignal]} continue
    puts [format "eco2: pin access %s/%s %d free M2 tracks, passed over" $inst_name [[$iterm getMTerm] getName] [free_tracks $iterm]]
  }
}

# Route the base globally, to start the incremental round from its guides
global_route -congestion_report_file $build_dir/reports/eco2_congestion.rpt
global_route -start_incremental

# Make the connections
# Each pin leaves its net, a tie net for a spare input, and joins the listed one.
set touched [dict create]
foreach {inst_name pin_name net_name} $eco2_edits {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco2: no cell $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "eco2: no pin $inst_name/$pin_name" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {[dict exists $base_pins $net_name]} { error "eco2: net $net_name vanished" }
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm connect $net
  dict set touched $net_name 1
}
set new_nets [lmap name [dict keys $touched] { if {[dict exists $base_pins $name]} continue; set name }]
puts "eco2: [dict size $used] spare cells used, [dict size $touched] nets with changed pins, [llength $new_nets] of them new"

# Give each used spare flop its register's name
set renamed [dict create]
dict for {spare_name register_name} $eco2_renames {
  set inst [$block findInst $spare_name]
  if {$inst eq "NULL" || ![dict exists $used $spare_name]} { error "eco2: $spare_name is no used spare" }
  if {[$block findInst $register_name] ne "NULL"} { error "eco2: a cell named $register_name exists" }
  $inst rename $register_name
  dict set renamed $register_name $spare_name
  dict unset used $spare_name
  dict set used $register_name 1
}
puts "eco2: [dict size $renamed] used spare flops take their registers' names"

# Leave no used spare input on its tie net
set still_tied {}
foreach inst_name [dict keys $used] {
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lappend still_tied "$inst_name/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $still_tied]} { error "eco2: used spare inputs left on a tie net: $still_tied" }

# Take the wires off every net whose pins changed, and route those nets globally
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $net
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco2_congestion_edits.rpt

# Hold every other wire: its shapes become special wiring, which the router keeps as obstacles
# The router reroutes neighbours of the nets that it routes even when their wires are FIXED; the
# special copies are taken off after detailed routing.
set held 0
dict for {name shapes} $base_wires {
  if {![llength $shapes] || [dict exists $touched $name]} continue
  set net [$block findNet $name]
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer eq "via"} {
      lassign $shape kind via x0 y0
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {$x0 - [$box xMin]}] [expr {$y0 - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  $net setSpecial
  incr held
}
puts "eco2: $held base nets held as special wiring"

# Route the changed nets in detail
route_in_detail $build_dir/reports/eco2_drc.rpt M2 M7 3000

# Count the violations that involve a changed net or a used spare
# The held copies of the base's vias overlap the base's own vias of the same net, and the router
# lists each such pair as a cut short with that one net; they go with the copies.
if {![file exists $build_dir/reports/eco2_drc.rpt]} { error "eco2: the router wrote no violation report" }
set drc_report [open $build_dir/reports/eco2_drc.rpt r]
set violations 0
set held_overlaps 0
foreach entry [lrange [split [string map [list "violation type" \x01] [read $drc_report]] \x01] 1 end] {
  if {[regexp {^: Cut Short\s+srcs: net:(\S+)\s+bbox} $entry -> net_name] && ![dict exists $touched $net_name]} {
    incr held_overlaps
  } else {
    incr violations
  }
}
close $drc_report
puts "eco2: $violations router violations after detailed routing, $held_overlaps overlaps of held vias with their own net's"

# Release the held nets and compare their wiring with the base
dict for {name shapes} $base_wires {
  set net [$block findNet $name]
  if {![$net isSpecial]} continue
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
}
set changed {}
dict for {name shapes} $base_wires {
  if {[dict exists $touched $name]} continue
  if {[wire_shapes [$block findNet $name]] ne $shapes} { lappend changed $name }
}
puts "eco2: [llength $changed] untouched base nets changed wiring [lrange $changed 0 9]"
set unrouted {}
foreach net $rerouted {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { lappend unrouted [$net getName] }
}
puts "eco2: [expr {[llength $rerouted] - [llength $unrouted]}] of [llength $rerouted] changed nets routed [lrange $unrouted 0 9]"
if {[llength $changed] || [llength $unrouted] || $violations} { error "eco2: the changed nets did not route cleanly around the base" }
check_antennas

# Hold every cell to its master, place and orientation, fill included
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $renamed $name]} { set name [dict get $renamed $name] }
  if {![dict exists $base_cells $name]} { lappend moved "$name (added)"; continue }
  if {[cell_state $inst] ne [dict get $base_cells $name]} { lappend moved $name }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} { lappend moved "[llength [$block getInsts]] cells against [dict size $base_cells]" }
puts "eco2: [llength $moved] cells added, removed, moved or resized, [dict size $renamed] renamed [lrange $moved 0 9]"
if {[llength $moved]} { error "eco2: the change touched the base layers" }

# Trace the alarm flop's link again
lassign [chain_link [[$alarm_flop findITerm QN] getNet]] link_ends link_path
puts "eco2: after the edits the alarm flop's link meets [join $link_ends {, }] through [join $link_path {, }]"

# Write the table of used spares: cluster, cell, master, role, nets by pin
dict for {name role} $spare_roles {
  if {[string first , $role] >= 0} { error "eco2: the role of $name holds a comma" }
}
set table [open $build_dir/reports/used_spares.csv w]
puts $table "cluster,cell,name,master,role,nets"
set rows {}
foreach inst_name [dict keys $used] {
  lappend rows [list [expr {[dict exists $renamed $inst_name] ? [dict get $renamed $inst_name] : $inst_name}] $inst_name]
}
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row spare_name inst_name
  set inst [$block findInst $inst_name]
  regexp {^spare_([0-9]+)_} $spare_name -> cluster
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
  }
  puts $table [format "%s,%s,%s,%s,%s,%s" $cluster $spare_name $inst_name [[$inst getMaster] getName] [dict get $spare_roles $spare_name] [join $nets " "]]
}
close $table
set listing [open $build_dir/reports/rerouted_nets.txt w]
puts $listing [join [lsort [lmap net $rerouted { $net getName }]] "\n"]
close $listing
save_stage final

# Extract and time the changed block
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
foreach corner $flow_corners {
  puts [format "eco2: routed %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
