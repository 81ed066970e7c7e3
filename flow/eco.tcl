# ECO on the routed block

set flow_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO_BASE)
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $build_dir/reports

proc report_corners {stage} {
  foreach corner $::flow_corners {
    puts [format "eco: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Record every net's pins and every cell's place in the base
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]"
  }
  lsort $pins
}
set base_pins [dict create]
foreach net [$block getNets] {
  dict set base_pins [$net getName] [net_pins $net]
}
set base_status [dict create]
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}
puts "eco: base holds [dict size $base_status] cells and [dict size $base_pins] nets"

# Route the base globally, to start the incremental rounds from its guides
global_route -congestion_report_file $build_dir/reports/eco_congestion.rpt
global_route -start_incremental

# Apply the gate-level edits
source $::env(ECO_EDITS)
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $base_status [$inst getName]]} { lappend added $inst }
}
puts "eco: the edits add [llength $added] cells"

# Clock the new flops and enable their scan from the nets of the nearest register
set neighbour [$block findInst {u_regs.alarm_seen$_SDFF_PP0_}]
foreach name $eco_flops {
  set flop [$block findInst $name]
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
}

# Put each new cell at the centre of the cells that it connects to, clock and scan enable aside
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc place_at_peers {insts} {
  foreach pass {1 2 3} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getName] in {CLK SE}} continue
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
          lassign [centre $peer] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} continue
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
place_at_peers $added

# Walk a scan chain from its input port: its flops, each with the net at its scan input
proc chain_flops {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  for {set count 0} {$count < 5000} {incr count} {
    set pending [list $net]
    set next ""
    for {set steps 0} {[llength $pending] && $steps < 256 && $next eq ""} {incr steps} {
      set pending [lassign $pending current]
      if {[llength [$current getBTerms]] && [string match {scan_out*} [[lindex [$current getBTerms] 0] getName]]} {
        return $flops
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next [list $inst $current]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
          }
        }
      }
    }
    if {$next eq ""} { error "eco: chain $chain stops after [llength $flops] flops" }
    lappend flops $next
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  error "eco: chain $chain does not end"
}

# Splice each new flop into its own shortest chain, at the link that passes nearest it
# A link from flop A to flop B becomes A, new flop, B: the new flop's scan input takes the net
# that fed B, and B's takes the new flop's output.
set chains {}
foreach chain {0 1 2 3 4 5 6 7} {
  set flops [chain_flops $chain]
  dict set chains $chain $flops
  puts "eco: chain $chain holds [llength $flops] flops"
}
set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $chains] { llength [dict get $chains $chain] }]]
set open_chains {}
foreach chain [dict keys $chains] {
  if {[llength [dict get $chains $chain]] == $shortest} { lappend open_chains $chain }
}
foreach name $eco_flops {
  set flop [$block findInst $name]
  lassign [centre $flop] fx fy
  set best {}
  foreach chain $open_chains {
    foreach link [dict get $chains $chain] {
      lassign $link member net
      lassign [centre $member] mx my
      set distance [expr {abs($mx - $fx) + abs($my - $fy)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $chain $member $net] }
    }
  }
  if {$best eq ""} { error "eco: no chain of $shortest flops left for $name" }
  lassign $best distance chain member net
  set si [$member findITerm SI]
  $si disconnect
  [$flop findITerm SI] connect $net
  $si connect [[$flop findITerm QN] getNet]
  set open_chains [lsearch -all -inline -not -exact $open_chains $chain]
  puts [format "eco: %s spliced into chain %d ahead of %s, %.1f um away" $name $chain [$member getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# Move the new cells again, now that the flops have their scan neighbours
place_at_peers $added

# Clear the fill where each new cell goes, one row above and below and a micron each side
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_rows [dict create]
foreach fill [$block getInsts] {
  if {[string match FILLER* [[$fill getMaster] getName]]} { dict lappend fill_rows [[$fill getBBox] yMin] $fill }
}
set cleared {}
foreach inst $added {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $units}]
  set x1 [expr {[$box xMax] + $units}]
  set y0 [expr {[$box yMin] - $row_height}]
  set y1 [expr {[$box yMax] + $row_height}]
  foreach row_y [dict keys $fill_rows] {
    if {$row_y + $row_height <= $y0 || $row_y >= $y1} continue
    set kept {}
    foreach fill [dict get $fill_rows $row_y] {
      set fill_box [$fill getBBox]
      if {[$fill_box xMax] > $x0 && [$fill_box xMin] < $x1} {
        lappend cleared [$fill getName]
        odb::dbInst_destroy $fill
      } else {
        lappend kept $fill
      }
    }
    dict set fill_rows $row_y $kept
  }
}
puts "eco: [llength $cleared] fill cells cleared for the new cells"

# Legalize the new cells with every base cell locked
proc lock_base {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_base {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $::base_status $name]
    }
  }
}
lock_base
detailed_placement
unlock_base

# Find the nets whose pins changed
proc changed_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $::base_pins $name] || [dict get $::base_pins $name] ne [net_pins $net]} { lappend nets $net }
  }
  return $nets
}

# Route the changed nets globally and time them
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion_edits.rpt
estimate_parasitics -global_routing
report_corners "edits"

# Repair only the new cells and the nets whose pins changed
set open_nets [changed_nets]
set open_names [lmap net $open_nets { $net getName }]
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact -sorted [lsort $open_names] [$net getName]] < 0} { lappend held_nets [$net getName] }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]]} { lappend held_cells [$inst getName] }
}
set_dont_touch [get_nets $held_nets]
set_dont_touch [get_cells $held_cells]
puts "eco: repair may change [llength $added] cells and [llength $open_nets] nets"
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 12
lock_base
detailed_placement
unlock_base
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners "repaired"
unset_dont_touch [get_nets $held_nets]
unset_dont_touch [get_cells $held_cells]

# Take the old wires off the nets whose pins changed, and route them in detail
set rerouted [changed_nets]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $rerouted] nets to route"
route_in_detail $build_dir/reports/eco_drc.rpt M2 M7 3000
set violations 0
if {[file exists $build_dir/reports/eco_drc.rpt]} {
  set drc_report [open $build_dir/reports/eco_drc.rpt r]
  set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
  close $drc_report
}
puts "eco: $violations router violations after detailed routing"
check_antennas

# Fill the cleared rows again
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# List the added cells and the nets whose pins changed
set report [open $build_dir/reports/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $base_status [$inst getName]]} {
    lassign [centre $inst] x y
    puts $report "added [$inst getName] [[$inst getMaster] getName] $x $y"
  }
}
close $report
set report [open $build_dir/reports/eco_nets.txt w]
foreach net [changed_nets] { puts $report [$net getName] }
close $report
save_stage final

# Extract and time the changed block
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_corners "routed"
