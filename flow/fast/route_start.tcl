# Spare clusters of the 950 MHz grade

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
set cluster_roles {}
foreach {role master_name count} {
  sdfh  SDFHx1_ASAP7_75t_R  1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  inv   INVx2_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   2
  ao21  AO21x1_ASAP7_75t_R  1
  oa21  OA21x2_ASAP7_75t_R  1
  xor2  XOR2xp5_ASAP7_75t_R 1
  tie   TIELOx1_ASAP7_75t_R 1
} {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "grade: no master $master_name" }
  for {set index 1} {$index <= $count} {incr index} {
    set name [expr {$role eq "tie" ? "tie" : "${role}_$index"}]
    lappend cluster_roles [list $name $master_name [$master getWidth]]
  }
}
set cluster_roles [lsort -integer -decreasing -index 2 $cluster_roles]
set cluster_size [llength $cluster_roles]
set cluster_radius [expr {3.0 * $units}]
set coverage_limit [expr {14.0 * $units}]

# Record every cell's place and every net's pin count
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set base_pins [dict create]
foreach net [$block getNets] {
  dict set base_pins [$net getName] [llength [$net getITerms]]
}
puts "grade: [dict size $base_places] cells and [dict size $base_pins] nets before the spares"

# Row segments by height
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]
set segments [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}

# Sites taken by placed cells and hard blockages
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach y [dict keys $segments] {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Free runs of each row height
set free [dict create]
set free_area 0
dict for {y row_segments} $segments {
  set cells [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  set runs {}
  foreach segment [lsort -integer -index 0 $row_segments] {
    lassign $segment x0 x1
    set cursor $x0
    foreach cell $cells {
      lassign $cell c0 c1
      if {$c1 <= $cursor || $c0 >= $x1} continue
      if {$c0 > $cursor} { lappend runs [list $cursor $c0] }
      set cursor [expr {max($cursor, $c1)}]
    }
    if {$cursor < $x1} { lappend runs [list $cursor $x1] }
  }
  foreach run $runs { incr free_area [expr {[lindex $run 1] - [lindex $run 0]}] }
  dict set free $y $runs
}
puts [format "grade: %d row heights hold %.0f um2 of free sites" [dict size $free] [expr {[um $free_area] * [um $row_height]}]]

# Fit a cluster around a point: each cell takes the free place nearest the point, widest cell first.
# Returns the cells' lower-left corners and the free runs left, or nothing when a cell finds no
# place within the radius.
proc fit_cluster {x y} {
  set free $::free
  set places {}
  foreach role $::cluster_roles {
    lassign $role name master_name width
    set best {}
    set best_gap $::cluster_radius
    dict for {row_y runs} $free {
      set dy [expr {$row_y + $::row_height / 2.0 - $y}]
      if {abs($dy) >= $best_gap} continue
      set index -1
      foreach run $runs {
        incr index
        lassign $run x0 x1
        if {$x1 - $x0 < $width || $x1 < $x - $best_gap - $width || $x0 > $x + $best_gap + $width} continue
        set start [expr {$x0 + round(($x - $width / 2.0 - $x0) / $::site_width) * $::site_width}]
        set start [expr {max($x0, min($start, $x1 - $width))}]
        set gap [expr {hypot($start + $width / 2.0 - $x, $dy)}]
        if {$gap < $best_gap} {
          set best_gap $gap
          set best [list $row_y $index $start]
        }
      }
    }
    if {$best eq ""} { return {} }
    lassign $best row_y index start
    set runs [dict get $free $row_y]
    lassign [lindex $runs $index] x0 x1
    set pieces {}
    if {$start > $x0} { lappend pieces [list $x0 $start] }
    if {$start + $width < $x1} { lappend pieces [list [expr {$start + $width}] $x1] }
    dict set free $row_y [lreplace $runs $index $index {*}$pieces]
    lappend places [list $name $master_name $start $row_y]
  }
  return [list $places $free]
}

# Find the nearest point to a target, in steps of a micron up to 10 um, where a cluster fits
proc find_place {x y} {
  for {set ring 0} {$ring <= 10} {incr ring} {
    set tried {}
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} continue
        lappend tried [list [expr {hypot($dx, $dy)}] [expr {$x + $dx * $::units}] [expr {$y + $dy * $::units}]]
      }
    }
    foreach candidate [lsort -real -index 0 $tried] {
      lassign $candidate offset px py
      set fitted [fit_cluster $px $py]
      if {[llength $fitted]} { return $fitted }
    }
  }
  return {}
}

# A cluster's point is the mean of its cells' lower-left corners, as the reach check takes it
proc cluster_point {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / double([llength $insts])}] [expr {$sum_y / double([llength $insts])}]
}

# Sample points a micron apart along every fourth row height, every segment of it
set samples {}
dict for {y row_segments} $segments {
  if {($y / $row_height) % 4 != 0} continue
  foreach segment $row_segments {
    lassign $segment x0 x1
    for {set x [expr {$x0 + $units / 2}]} {$x < $x1} {incr x $units} {
      lappend samples [list $x [expr {$y + $row_height / 2}]]
    }
  }
}
set nearest [lrepeat [llength $samples] 1e12]
puts "grade: [llength $samples] sample points of the rows"

# Place one cluster and measure every sample against it
set clusters {}
set cluster_log {}
proc add_cluster {why target} {
  lassign $target x y
  set fitted [find_place $x $y]
  if {![llength $fitted]} { error "grade: no room for the $why spare cluster near ([um $x], [um $y]) um" }
  lassign $fitted places ::free
  set number [llength $::clusters]
  set insts {}
  foreach place $places {
    lassign $place name master_name start row_y
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] spare_${number}_$name]
    $inst setOrient [dict get $::row_orient $row_y]
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
    lappend insts $inst
  }
  set point [cluster_point $insts]
  lappend ::clusters [list $number $why $target $insts]
  lappend ::cluster_log [format "spares: cluster %d %s target (%.2f, %.2f) placed (%.2f, %.2f) %.2f um away" \
    $number $why [um $x] [um $y] [um [lindex $point 0]] [um [lindex $point 1]] [um [distance $point $target]]]
  puts [lindex $::cluster_log end]
  set ::nearest [lmap sample $::samples gap $::nearest {
    expr {min($gap, [distance $sample $point])}
  }]
}

# Unit centres from the names of their cells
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
  if {$count == 0} { error "grade: no cell matches $pattern" }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Clusters by the control units first
set register_block [unit_centre u_regs.*]
foreach {why target} [list \
  "register block" $register_block \
  "register block" $register_block \
  "throttle and alarm stop" [unit_centre u_throttle.*] \
  "select" [unit_centre u_select.*] \
  "scoreboard" [unit_centre u_scoreboard.*] \
  "barrier control" [unit_centre u_barrier.*] \
  "credit counters" [unit_centre u_select.credit_count*] \
  "ring node" [unit_centre u_ring.*]] {
  add_cluster $why $target
}

# Then one at the sample farthest from any cluster, until every sample is within the limit
# A level that keeps an earlier release's spare count sets spare_cluster_count, which then
# replaces the coverage as the stop.
while {1} {
  set worst [tcl::mathfunc::max {*}$nearest]
  if {[info exists spare_cluster_count]} {
    if {[llength $clusters] >= $spare_cluster_count} break
  } elseif {$worst <= $coverage_limit} break
  if {[llength $clusters] >= 200} { error "grade: 200 spare clusters without reaching the coverage" }
  set worst_index [lsearch -exact -real $nearest $worst]
  add_cluster [format "farthest %.2f um" [um $worst]] [lindex $samples $worst_index]
  if {[lindex $nearest $worst_index] > $coverage_limit} {
    error [format "grade: the cluster for sample (%.2f, %.2f) um left it %.2f um away" \
      [um [lindex $samples $worst_index 0]] [um [lindex $samples $worst_index 1]] [um [lindex $nearest $worst_index]]]
  }
}

# Tie every input of a cluster, the flop's clock and scan pins included, to its tie cell
set tie_loads {}
foreach cluster $clusters {
  lassign $cluster number why target insts
  set net [odb::dbNet_create $block spare_${number}_low]
  set loads 0
  foreach inst $insts {
    if {[$inst getName] eq "spare_${number}_tie"} {
      [$inst findITerm L] connect $net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
        incr loads
      }
    }
  }
  lappend tie_loads $loads
}
puts "grade: [llength $clusters] tie nets of [join [lsort -unique $tie_loads] {, }] inputs each"

# Legalize the spares with every other cell locked
set spare_places [dict create]
foreach cluster $clusters {
  foreach inst [lindex $cluster 3] { dict set spare_places [$inst getName] [$inst getLocation] }
}
foreach inst [$block getInsts] {
  if {[dict exists $base_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_places $name]} { $inst setPlacementStatus [lindex [dict get $base_places $name] 3] }
}
check_placement -verbose

# Nothing of the block before the spares may move or change its pins
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_places $name]} continue
  if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [dict get $base_places $name]} {
    lappend moved $name
  }
}
set changed {}
dict for {name pins} $base_pins {
  if {[llength [[$block findNet $name] getITerms]] != $pins} { lappend changed $name }
}
set shifted 0
dict for {name place} $spare_places {
  if {[[$block findInst $name] getLocation] ne $place} { incr shifted }
}
puts "grade: legalization moved $shifted of [dict size $spare_places] spare cells and [llength $moved] other cells"
puts "grade: [llength $changed] nets of the block gained or lost a pin"
if {[llength $moved] || [llength $changed]} {
  error "grade: the spares changed the block: cells [lrange $moved 0 4], nets [lrange $changed 0 4]"
}

# Hold the spares where they are and keep them and their tie nets out of repair
# The repair after global routing would otherwise buffer the tie nets, which the final-floorplan
# check then no longer sees as tied, and the placement after it could shift the spares off the table.
foreach cluster $clusters {
  foreach inst [lindex $cluster 3] { $inst setPlacementStatus FIRM }
}
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*_low]

# Measure the samples again from the legal places
set points [lmap cluster $clusters { cluster_point [lindex $cluster 3] }]
set worst 0
foreach sample $samples {
  set gap [tcl::mathfunc::min {*}[lmap point $points { distance $sample $point }]]
  if {$gap > $worst} {
    set worst $gap
    set worst_sample $sample
  }
}
set spread 0
foreach cluster $clusters point $points {
  foreach inst [lindex $cluster 3] { set spread [expr {max($spread, [distance [$inst getLocation] $point])}] }
}
puts [format "grade: %d spare clusters of %d cells, every sample within %.2f um of one (worst at (%.2f, %.2f))" \
  [llength $clusters] $cluster_size [um $worst] [um [lindex $worst_sample 0]] [um [lindex $worst_sample 1]]]
puts [format "grade: every spare cell within %.2f um of its cluster's point" [um $spread]]
foreach cluster [lrange $clusters 0 7] point [lrange $points 0 7] {
  lassign $cluster number why target
  puts [format "grade: cluster %d lies %.2f um from the centre of the %s" $number [um [distance $point $target]] $why]
}

# Write the cluster table and the log of each cluster
set table [open $build_dir/reports/spare_cells.csv w]
puts $table "cluster,name,master,x_um,y_um,orient"
foreach cluster $clusters {
  lassign $cluster number why target insts
  foreach inst $insts {
    lassign [$inst getLocation] x y
    puts $table [format "%d,%s,%s,%.3f,%.3f,%s" $number [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
  }
}
close $table
set log [open $build_dir/reports/spare_clusters.log w]
puts $log [join $cluster_log "\n"]
close $log
