# Spare cells on the routed block

set flow_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(SPARES_BASE)
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

proc um {value} { expr {$value / double($::units)} }
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Cluster contents, widest first so that the flop finds its run before the small cells split it
set cluster_cells {
  sdfh  SDFHx1_ASAP7_75t_R  1
  xor2  XOR2xp5_ASAP7_75t_R 1
  oa21  OA21x2_ASAP7_75t_R  1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  ao21  AO21x1_ASAP7_75t_R  1
  buf   BUFx2_ASAP7_75t_R   2
  inv   INVx2_ASAP7_75t_R   2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set cluster_radius [expr {3.0 * $units}]
set coverage_limit [expr {14.0 * $units}]

# Windows of the DRC deck that no draw of release 1.0 reached, as (column, row) of 21 x 14
set undrawn_windows {
  {0 0} {0 2} {0 3} {0 4} {0 5} {0 6} {0 7} {0 8} {0 9} {0 10} {0 11} {0 12} {1 0} {1 12} {1 13}
  {2 0} {3 0} {3 6} {3 9} {6 11} {6 13} {8 4} {14 2} {14 3} {14 4} {14 6} {14 7} {17 4} {17 8}
  {17 9} {19 12} {19 13} {20 0} {20 2} {20 4} {20 5} {20 6} {20 7} {20 8} {20 9} {20 10} {20 12}
  {20 13}
}
set die [$block getDieArea]
set window_width [expr {[$die dx] / 21.0}]
set window_height [expr {[$die dy] / 14.0}]
proc window_of {x y} {
  list [expr {int($x / $::window_width)}] [expr {int($y / $::window_height)}]
}

# A cell, with half a micron round it for its tie wires, must keep out of those windows
proc touches_undrawn {x0 y0 x1} {
  set margin [expr {$::units / 2}]
  foreach x [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]] {
    foreach y [list [expr {$y0 - $margin}] [expr {$y0 + $::row_height + $margin}]] {
      if {[window_of [expr {max($x, 0)}] [expr {max($y, 0)}]] in $::undrawn_windows} { return 1 }
    }
  }
  return 0
}

# Record every base net's wiring and every cell's place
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
set base_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  dict set base_wires [$net getName] [wire_shapes $net]
}
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [$inst getPlacementStatus]
}
puts "spares: base holds [dict size $base_cells] cells and [dict size $base_wires] signal nets"

# Route the base globally, to start the incremental round from its guides
global_route -congestion_report_file $build_dir/reports/spares_congestion.rpt
global_route -start_incremental

# Free row segments: runs of abutting fill cells, by row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set free [dict create]
dict for {y fills} $fill_by_row {
  set runs {}
  foreach fill [lsort -integer -index 0 $fills] {
    lassign $fill x0 x1
    if {[llength $runs] && [lindex $runs end 1] == $x0} {
      lset runs end 1 $x1
    } else {
      lappend runs [list $x0 $x1]
    }
  }
  dict set free $y $runs
}
set free_area 0
dict for {y runs} $free {
  foreach run $runs { incr free_area [expr {[lindex $run 1] - [lindex $run 0]}] }
}
puts [format "spares: %d rows hold %.0f um2 of fill" [dict size $free] [expr {[um $free_area] * [um $row_height]}]]

# Blockages of pin access: the base's M1 and M2 wires and its V1 and V2 vias, in bins of one row
# by one micron. The router keeps every base wire, so a spare pin under them could not be reached.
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
set m2_tracks [lsort -integer [[$block findTrackGrid [[$db getTech] findLayer M2]] getGridY]]
puts "spares: [dict size $access_bins] bins of base M1 and M2 wiring, [llength $m2_tracks] M2 tracks"

# Shapes of each master that meet the base's wiring, from its origin in R0: the M1 shapes of the
# pins that the tie net reaches, and every shape on M2 or V1
set pin_shapes [dict create]
proc master_shapes {master_name} {
  if {[dict exists $::pin_shapes $master_name]} { return [dict get $::pin_shapes $master_name] }
  set shapes {}
  foreach mterm [[$::db findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set tied [expr {[$mterm getIoType] eq "INPUT" || [string match TIE* $master_name]}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M2 V1}} {
          lappend shapes [list metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {$layer eq "M1" && $tied} {
          lappend shapes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [[$::db findMaster $master_name] getObstructions] {
    if {[[$box getTechLayer] getName] ni {M2 V1}} continue
    lappend shapes [list metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set ::pin_shapes $master_name $shapes
  return $shapes
}

# A cell fits where its own M2 keeps clear of the base's wiring, and where M2 tracks cross each of
# its tied M1 pins clear of it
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
set tracks_needed 2
proc pins_reachable {master_name start row_y} {
  set height [[$::db findMaster $master_name] getHeight]
  set flipped [expr {[dict get $::row_orient $row_y] eq "MX"}]
  set reached [dict create]
  foreach shape [master_shapes $master_name] {
    lassign $shape name px0 py0 px1 py1
    if {$flipped} { lassign [list [expr {$height - $py1}] [expr {$height - $py0}]] py0 py1 }
    set x0 [expr {$start + $px0 - 36}]
    set x1 [expr {$start + $px1 + 36}]
    if {$name eq "metal"} {
      if {[blocked $x0 [expr {$row_y + $py0 - 18}] $x1 [expr {$row_y + $py1 + 18}]]} { return 0 }
      continue
    }
    dict incr reached $name 0
    foreach track $::m2_tracks {
      if {$track < $row_y + $py0 + 9} continue
      if {$track > $row_y + $py1 - 9} break
      if {![blocked $x0 [expr {$track - 27}] $x1 [expr {$track + 27}]]} { dict incr reached $name }
    }
  }
  dict for {name count} $reached {
    if {$count < $::tracks_needed} { return 0 }
  }
  return 1
}

# Fit a cluster around a point: each cell takes the free place nearest the point where its pins can
# be reached, widest cell first. Returns the cells' lower-left corners, or nothing when a cell has
# no place within the radius or only in a window that the draws never reached while those are refused.
proc fit_cluster {x y allow_undrawn} {
  set taken [dict create]
  set places {}
  set roles {}
  foreach {role master count} $::cluster_cells {
    for {set index 1} {$index <= $count} {incr index} { lappend roles [list $role $index $master] }
  }
  lappend roles [list tie 0 [$::tie_master getName]]
  set step [expr {2 * $::site_width}]
  foreach entry $roles {
    lassign $entry role index master_name
    set width [[$::db findMaster $master_name] getWidth]
    set candidates {}
    foreach row_y [dict keys $::free] {
      set centre_y [expr {$row_y + $::row_height / 2}]
      if {abs($centre_y - $y) > $::cluster_radius} continue
      set runs [dict get $::free $row_y]
      if {[dict exists $taken $row_y]} { set runs [dict get $taken $row_y] }
      foreach run $runs {
        lassign $run x0 x1
        if {$x1 < $x - $::cluster_radius || $x0 > $x + $::cluster_radius || $x1 - $x0 < $width} continue
        for {set start $x0} {$start + $width <= $x1} {incr start $step} {
          set cell_x [expr {$start + $width / 2}]
          set gap [expr {hypot($cell_x - $x, $centre_y - $y)}]
          if {$gap > $::cluster_radius} continue
          if {!$allow_undrawn && [touches_undrawn $start $row_y [expr {$start + $width}]]} continue
          lappend candidates [list $gap $row_y $start $run]
        }
      }
    }
    set best {}
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate gap row_y start run
      if {[pins_reachable $master_name $start $row_y]} {
        set best $candidate
        break
      }
    }
    if {$best eq ""} { return {} }
    lassign $best gap row_y start run
    lassign $run x0 x1
    set runs [dict get $::free $row_y]
    if {[dict exists $taken $row_y]} { set runs [dict get $taken $row_y] }
    set position [lsearch -exact $runs $run]
    set pieces {}
    if {$start > $x0} { lappend pieces [list $x0 $start] }
    if {$start + $width < $x1} { lappend pieces [list [expr {$start + $width}] $x1] }
    dict set taken $row_y [lreplace $runs $position $position {*}$pieces]
    lappend places [list $role $index $master_name $start $row_y]
  }
  return [list $places $taken]
}

# Find the nearest point to a target, in steps of a micron, where a cluster fits
proc find_place {x y allow_undrawn reach} {
  set step $::units
  for {set ring 0} {$ring <= $reach} {incr ring} {
    set tried {}
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} continue
        lappend tried [list [expr {hypot($dx, $dy)}] [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]
      }
    }
    foreach candidate [lsort -real -index 0 $tried] {
      lassign $candidate offset px py
      set fitted [fit_cluster $px $py $allow_undrawn]
      if {[llength $fitted]} { return [list $px $py {*}$fitted] }
    }
  }
  return {}
}

# Sample points of the rows, a micron apart along each row and every fourth row
# Rows are cut round the macros, so a row of sites is several row segments at one height.
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] / $row_height) % 4 != 0} continue
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $units / 2}]} {$x < [$box xMax]} {incr x $units} {
    lappend samples [list $x $y]
  }
}
set nearest [lrepeat [llength $samples] 1e12]
puts "spares: [llength $samples] sample points of the rows"

# Place one cluster: create its cells at the fitted sites, tie every input low
set clusters {}
set cluster_log {}
proc add_cluster {why target allow_undrawn reach} {
  lassign $target x y
  set found [find_place $x $y $allow_undrawn $reach]
  if {![llength $found]} { return 0 }
  lassign $found px py places taken
  dict for {row_y runs} $taken { dict set ::free $row_y $runs }
  set number [llength $::clusters]
  set insts {}
  foreach place $places {
    lassign $place role index master_name start row_y
    set name [expr {$role eq "tie" ? "spare_${number}_tie" : "spare_${number}_${role}_${index}"}]
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    $inst setOrient [dict get $::row_orient $row_y]
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
    lappend insts $inst
  }
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr sum_x $cx
    incr sum_y $cy
  }
  set point [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  lappend ::clusters [list $number $point $insts]
  set moved [distance $point $target]
  set windows {}
  foreach inst $insts {
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
      foreach y [list [$box yMin] [$box yMax]] { lappend windows [window_of $x $y] }
    }
  }
  set undrawn [lmap window [lsort -unique $windows] { expr {$window in $::undrawn_windows ? "($window)" : [continue]} }]
  lappend ::cluster_log [format "spares: cluster %d %s target (%.2f, %.2f) placed (%.2f, %.2f) %.2f um away, %d clear tracks a pin%s" \
    $number $why [um $x] [um $y] [um [lindex $point 0]] [um [lindex $point 1]] [um $moved] $::tracks_needed \
    [expr {[llength $undrawn] ? " in undrawn window [join $undrawn]" : ""}]]
  puts [lindex $::cluster_log end]

  # Update each sample's distance to its nearest cluster
  set updated {}
  foreach sample $::samples gap $::nearest {
    set here [distance $sample $point]
    lappend updated [expr {$here < $gap ? $here : $gap}]
  }
  set ::nearest $updated
  return 1
}

# Control units first
proc unit_centre {pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} { error "spares: no cell matches $pattern" }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
proc pin_points {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "spares: no net $net_name" }
  lmap iterm [$net getITerms] { centre [$iterm getInst] }
}

# Nets that the next metal-only change taps, from the ECO's tap table and register names
set tap_points [dict create \
  "address decode" [pin_points _012974_] \
  "write strobe" [pin_points _025215_] \
  "read-data register" [lmap inst [$block getInsts] { expr {[string match {u_ring.u_cdc.result_data*} [$inst getName]] ? [centre $inst] : [continue]} }] \
  "registered alarm" [pin_points _014248_]]
proc mean_point {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
}

# The register block's clusters go between the address decode, the write strobe and the read-data
# register; the throttle's goes by the registered alarm, whose pins spread round the sensor's halo.
set register_target [mean_point [list [mean_point [dict get $tap_points "address decode"]] \
  [mean_point [dict get $tap_points "write strobe"]] [mean_point [dict get $tap_points "read-data register"]]]]
set targeted [list \
  "register block" $register_target \
  "register block" $register_target \
  "throttle and alarm stop" [mean_point [concat [dict get $tap_points "registered alarm"] [list [unit_centre u_throttle.*]]]] \
  "select" [unit_centre u_select.*] \
  "scoreboard" [unit_centre u_scoreboard.*] \
  "barrier control" [unit_centre u_barrier.*] \
  "credit counters" [unit_centre u_select.credit_count*] \
  "ring node" [unit_centre u_ring.*]]
# Try two clear tracks a pin before one, and near places before far ones; a window that the draws
# never reached takes a cluster only when no other place lies within 10 um each way
proc place_cluster {why target} {
  set placed 0
  foreach {allow_undrawn tracks reach} {0 2 7 0 1 7 0 2 10 0 1 10 1 2 10 1 1 10} {
    set ::tracks_needed $tracks
    if {[add_cluster $why $target $allow_undrawn $reach]} {
      set placed 1
      break
    }
  }
  set ::tracks_needed 2
  return $placed
}
foreach {why target} $targeted {
  if {![place_cluster $why $target]} { error "spares: no room for the $why's cluster" }
}

# Then the sample farthest from any cluster, until every sample is within the coverage radius
# A sample with no room for a cluster near it, or that its new cluster leaves outside the radius,
# is reported and not tried again.
set given_up {}
while {1} {
  set worst 0
  set worst_index -1
  set index 0
  foreach gap $nearest {
    if {$gap > $worst && $index ni $given_up} {
      set worst $gap
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $coverage_limit} break
  set target [lindex $samples $worst_index]
  if {![place_cluster [format "farthest %.2f um" [um $worst]] $target] || [lindex $nearest $worst_index] > $coverage_limit} {
    lappend given_up $worst_index
    puts [format "spares: sample (%.2f, %.2f) stays %.2f um from its nearest cluster" \
      [um [lindex $target 0]] [um [lindex $target 1]] [um [lindex $nearest $worst_index]]]
  }
  if {[llength $clusters] > 200} { error "spares: over 200 clusters without reaching the coverage" }
}
set worst [tcl::mathfunc::max {*}$nearest]
puts [format "spares: %d clusters, every sample within %.2f um of one" [llength $clusters] [um $worst]]
if {$worst > 15.0 * $units} { puts "spares: the clusters leave samples over 15 um from any" }

# Clear the fill under each spare cell
set cleared 0
foreach cluster $clusters {
  foreach inst [lindex $cluster 2] {
    set box [$inst getBBox]
    set kept {}
    foreach fill [dict get $fill_by_row [$box yMin]] {
      lassign $fill x0 x1 fill_inst
      if {$x1 > [$box xMin] && $x0 < [$box xMax]} {
        odb::dbInst_destroy $fill_inst
        incr cleared
      } else {
        lappend kept $fill
      }
    }
    dict set fill_by_row [$box yMin] $kept
  }
}
puts "spares: $cleared fill cells cleared"

# Tie every input of a cluster to its tie cell
set tie_nets {}
set tie_loads {}
foreach cluster $clusters {
  lassign $cluster number point insts
  set net [odb::dbNet_create $block "spare_${number}_low"]
  set pins 0
  foreach inst $insts {
    if {[string match *_tie [$inst getName]]} {
      [$inst findITerm L] connect $net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
        incr pins
      }
    }
  }
  lappend tie_nets $net
  lappend tie_loads $pins
}
puts "spares: [llength $tie_nets] tie nets of [lsort -unique $tie_loads] inputs each"

# Legalize the spares with every base cell locked
set spare_places [dict create]
foreach cluster $clusters {
  foreach inst [lindex $cluster 2] { dict set spare_places [$inst getName] [centre $inst] }
}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $base_cells $name]
  }
}
set shifted 0
dict for {name place} $spare_places {
  if {[centre [$block findInst $name]] ne $place} { incr shifted }
}
puts "spares: legalization moved $shifted of [dict size $spare_places] spare cells"

# Distances from the targeted clusters to the nets that the next change taps
set tap_failures 0
foreach {number nets} {0 {"address decode" "write strobe" "read-data register"} 1 {"address decode" "write strobe" "read-data register"} 2 {"registered alarm"}} {
  set point [lindex $clusters $number 1]
  foreach name $nets {
    set gap [tcl::mathfunc::min {*}[lmap pin [dict get $tap_points $name] { distance $pin $point }]]
    puts [format "spares: cluster %d lies %.2f um from the %s" $number [um $gap] $name]
    if {$gap > 10.0 * $units} { incr tap_failures }
  }
}
if {$tap_failures} { error "spares: $tap_failures tapped nets lie over 10 um from their cluster" }

# Route the tie nets globally
global_route -end_incremental -congestion_report_file $build_dir/reports/spares_congestion_ties.rpt

# Hold every base wire: its shapes become special wiring, which the router keeps as obstacles
# The router reroutes neighbours of the nets that it routes even when their wires are FIXED, and
# the spares must leave every base wire as it was; the special copies are taken off afterwards.
set held 0
dict for {name shapes} $base_wires {
  if {![llength $shapes]} continue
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
puts "spares: $held base nets held as special wiring"

# Route the tie nets in detail
route_in_detail $build_dir/reports/spares_drc.rpt M2 M7 3000
# Count the violations that involve a spare cell or tie net
# The held copies of the base's vias overlap the base's own vias of the same net, and the router
# lists each such pair as a cut short with that one net; they go with the copies.
if {![file exists $build_dir/reports/spares_drc.rpt]} { error "spares: the router wrote no violation report" }
set drc_report [open $build_dir/reports/spares_drc.rpt r]
set violations 0
set held_overlaps 0
foreach entry [lrange [split [string map [list "violation type" \x01] [read $drc_report]] \x01] 1 end] {
  if {[regexp {srcs:[^\n]*spare_} $entry]} {
    incr violations
  } elseif {[regexp {^: Cut Short\s+srcs: net:\S+\s+bbox} $entry]} {
    incr held_overlaps
  } else {
    incr violations
  }
}
close $drc_report
puts "spares: $violations router violations after detailed routing, $held_overlaps overlaps of held vias with their own net's"

# Release the base nets and compare their wiring with the base
dict for {name shapes} $base_wires {
  set net [$block findNet $name]
  if {![$net isSpecial]} continue
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
}
set changed {}
dict for {name shapes} $base_wires {
  if {[wire_shapes [$block findNet $name]] ne $shapes} { lappend changed $name }
}
puts "spares: [llength $changed] base nets changed wiring [lrange $changed 0 9]"
set unrouted 0
foreach net $tie_nets {
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "spares: [expr {[llength $tie_nets] - $unrouted}] of [llength $tie_nets] tie nets routed"
if {[llength $changed] || $unrouted || $violations} { error "spares: the tie nets did not route cleanly around the base" }
check_antennas

# Fill the cleared sites again and connect the supplies
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the cluster table and the log of each cluster
set table [open $build_dir/reports/spare_cells.csv w]
puts $table "cluster,name,master,x_um,y_um,orient"
foreach cluster $clusters {
  lassign $cluster number point insts
  foreach inst $insts {
    set location [$inst getLocation]
    puts $table [format "%d,%s,%s,%.3f,%.3f,%s" $number [$inst getName] [[$inst getMaster] getName] \
      [um [lindex $location 0]] [um [lindex $location 1]] [$inst getOrient]]
  }
}
close $table
set log [open $build_dir/reports/spare_clusters.log w]
puts $log [join $cluster_log "\n"]
close $log
save_stage final

# Extract and time the block with its spares
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
foreach corner $flow_corners {
  puts [format "spares: routed %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
