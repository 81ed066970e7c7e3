# Clock trees of the lower-power level, with the macro clock gates in the macro buffers' places

set flow_corners {slow fast}
source [file join [file dirname [info script]] .. setup.tcl]
load_stage place

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Estimate clock wires as M5
set_wire_rc -clock -layer M5

# Keep clock inverters out of repair, as in placement
set_dont_use {CKINVDC*}

proc plain {name} { string map {\\ ""} $name }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# List the macro clock pins that the RTL gates, with the name of each pin's gate
set gated_pins {}
for {set bank 0} {$bank < 16} {incr bank} {
  dict set gated_pins "u_lanes.g_pc_bank\[$bank\].u_pc_ram.u_macro/rclk" u_read_gate
  dict set gated_pins "u_lanes.g_pc_bank\[$bank\].u_pc_ram.u_macro/wclk" u_write_gate
}
dict set gated_pins u_branch.u_ctxb_ram.u_macro/rclk u_read_gate
dict set gated_pins u_branch.u_ctxb_ram.u_macro/wclk u_write_gate
dict set gated_pins u_intake.u_ctxa_ram.u_macro/wclk u_write_gate
foreach half {0 1} {
  dict set gated_pins "u_barrier.g_bar_bank\[$half\].u_bar_ram.u_macro/clk" u_gate
}
# Context B's read, on the slowest path, takes the strong gate
proc gate_master {pin} {
  expr {$pin eq "u_branch.u_ctxb_ram.u_macro/rclk" ? "ICGx8DC_ASAP7_75t_SL" : "ICGx4_ASAP7_75t_SL"}
}

# Take the macro clock pins and their gates off the clock nets
# The tree builder would put the SRAMs and the sensor on a macro tree of their own, clocked well
# ahead of the registers, and would balance each gate as a branch of its own. An ungated pin is
# hung on the register tree's leaves through a buffer once the tree is built, and a gate takes
# that buffer's place with the macro pin kept on its output. The stage stops on a gated pin
# without its gate, or on a gate that drives anything else.
set macro_clocks {}
set gates {}
set problems {}
set seen {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    set driver [driver_of $net]
    set gate [expr {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] ? $driver : ""}]
    if {![dict exists $gated_pins $pin]} {
      if {$gate ne ""} { lappend problems "$pin is driven by the gate [plain [$gate getName]], but stays ungated" }
      lappend macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
      continue
    }
    dict set seen $pin 1
    if {$gate eq ""} {
      lappend problems "$pin has no clock gate, its net [plain [$net getName]] is driven by [expr {$driver eq "" ? "a port" : [plain [$driver getName]]}]"
      continue
    }
    set gate_name [plain [$gate getName]]
    set wrapper [string range $pin 0 [string last .u_macro/ $pin]-1]
    if {[string first "$wrapper." $gate_name] != 0 || [dict get $gated_pins $pin] ni [split $gate_name .]} {
      lappend problems "$pin is driven by $gate_name, not by its wrapper's [dict get $gated_pins $pin]"
    }
    if {[[$gate getMaster] getName] ne [gate_master $pin]} {
      lappend problems "$gate_name is a [[$gate getMaster] getName], not a [gate_master $pin]"
    }
    set loads [lmap load [$net getITerms] { expr {$load eq $iterm || [$load isOutputSignal] ? [continue] : "[plain [[$load getInst] getName]]/[[$load getMTerm] getName]"} }]
    if {[llength $loads] || [llength [$net getBTerms]]} {
      lappend problems "$gate_name drives [llength $loads] loads beside $pin: [lrange $loads 0 3]"
    }
    set clock_net [[$gate findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      lappend problems "$gate_name has no clock"
      continue
    }
    lappend gates [list $gate $iterm [$clock_net getName]]
    [$gate findITerm CLK] disconnect
  }
}
dict for {pin gate_name} $gated_pins {
  if {![dict exists $seen $pin]} { lappend problems "$pin, gated by $gate_name, is not in the design or not clocked" }
}
if {[llength $problems]} {
  foreach problem $problems { puts "clock_tree: FAIL $problem" }
  error "clock_tree: [llength $problems] faults in the macro clock gates; the level's RTL patch is missing or differs"
}
puts "clock_tree: [llength $macro_clocks] ungated macro clock pins and [llength $gates] macro clock gates taken off before the tree"

# Build the trees
# Both trees take LVT and SLVT buffers alone. The skew bound leaves room for the macro pins that
# join the leaves afterwards. The register banks' gates stay on the tree, which balances them.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
build_clock_trees $tree_buffers BUFx16f_ASAP7_75t_SL 40 55

# Find the leaf nets below a clock net
# A leaf net drives register clock pins. The walk goes through the tree's buffers and inverters
# but not through clock gates, so a macro stays on the branch it was on.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend pending [[lindex [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0] getNet]
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $current }
  }
  return $leaves
}

# Find the leaf buffer nearest a point below a clock net, and the macro side to stand on
proc nearest_leaf {net_name macro x y} {
  set leaves [leaf_nets [$::block findNet $net_name]]
  if {![llength $leaves]} { error "clock_tree: no leaf below $net_name for [$macro getName]" }
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    set driver [driver_of $leaf]
    if {$driver eq ""} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} { set best $driver; set best_distance $distance }
  }
  return [list $best $best_distance]
}

# Put a cell 3 um off the macro's side that holds the pin, inside the core
proc place_beside {cell macro x y} {
  set core_box [$::block getCoreArea]
  set macro_box [$macro getBBox]
  set bx [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - 3000 : [$macro_box xMax] + 3000}]
  $cell setLocation [expr {min(max($bx, [$core_box xMin]), [$core_box xMax] - 2000)}] $y
  $cell setPlacementStatus PLACED
}

# Hang each ungated macro on the register tree
# A macro gets a buffer of its own beside its clock pins, fed from the input of the nearest leaf
# buffer, so that the macro sits at a leaf's depth with a short wire. The buffer is a strong SLVT
# one because the macro pins load it more than a leaf's registers and its input wire is long.
set macro_pins {}
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  dict lappend macro_pins [list [$iterm getInst] $net_name] $iterm
}
set hung 0
dict for {key iterms} $macro_pins {
  lassign $key macro net_name
  lassign [[lindex $iterms 0] getAvgXY] found x y
  lassign [nearest_leaf $net_name $macro $x $y] best best_distance
  set parent [[$best findITerm A] getNet]
  incr hung
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] "clock_macro_buffer_$hung"]
  place_beside $buffer $macro $x $y
  set net [odb::dbNet_create $block "clock_macro_net_$hung"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms { $iterm connect $net }
  puts [format "clock_tree: %s on %s from %s, whose leaf driver stood %.1f um away" [plain [$macro getName]] \
    [$buffer getName] [$parent getName] [expr {$best_distance / double($units)}]]
}

# Hang each macro clock gate where its pin's buffer would hang
# The gate is fed from the input of the leaf buffer nearest its pin and stands beside the macro,
# so that it replaces the buffer's delay with its own and its enable reaches it from the logic.
set gate_names {}
foreach entry $gates {
  lassign $entry gate iterm net_name
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  lassign [nearest_leaf $net_name $macro $x $y] best best_distance
  set parent [[$best findITerm A] getNet]
  place_beside $gate $macro $x $y
  [$gate findITerm CLK] connect $parent
  dict set gate_names [$gate getName] $iterm
  puts [format "clock_tree: %s/%s on %s from %s, whose leaf driver stood %.1f um away" [plain [$macro getName]] \
    [[$iterm getMTerm] getName] [plain [$gate getName]] [$parent getName] [expr {$best_distance / double($units)}]]
}
global_connect
detailed_placement

# Even out the tree with the macros on it
balance_clock_trees 40 55

# Route the trunk on M5 and M6 under a wide rule
# A trunk net drives only tree buffers. Double spacing keeps its coupling low. The router cannot
# keep a double width on M5 and M6, whose cuts would have to be as wide, and tapers it.
create_ndr -name clock_trunk -spacing {M5 *2 M6 *2}
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set only_buffers 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set only_buffers 0 }
  }
  if {!$only_buffers || !$loads} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  keep_net_layers [$net getName] M5-M6
  incr trunk
}
puts "clock_tree: $trunk trunk nets on M5 and M6 under clock_trunk"

# Read the constraints again against the built tree
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_corners {stage} {
  foreach corner $::flow_corners {
    puts [format "clock_tree: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
report_corners "after the tree"

# Repair setup, then hold at both corners
# Hold is padded by 15 ps for the routed wires and the SRAM inputs, whose 50 ps of hold the
# typical-only view gives at every corner.
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair"

# Check that every gate still drives its pin alone, from the tree, beside its macro
# Legalization can push a gate a few rows off its place where the macro's edge is crowded, so the
# bound is 15 um; insertion and skew are judged over every sink afterwards.
set misplaced {}
dict for {gate_name iterm} $gate_names {
  set gate [$block findInst $gate_name]
  set output [[$gate findITerm GCLK] getNet]
  set clock [[$gate findITerm CLK] getNet]
  set macro_box [[$iterm getInst] getBBox]
  lassign [$gate getLocation] gx gy
  set gap [expr {max([$macro_box xMin] - $gx, $gx - [$macro_box xMax], 0) / double($units)}]
  if {$output ne [$iterm getNet] || [llength [$output getITerms]] != 2 || $clock eq "NULL" || [$clock getSigType] ne "CLOCK" || $gap > 15.0} {
    lappend misplaced [plain $gate_name]
    puts [format "clock_tree: FAIL %s: on its pin %d, %d pins on its output, clock %s, %.1f um from its macro" [plain $gate_name] \
      [expr {$output eq [$iterm getNet]}] [llength [$output getITerms]] \
      [expr {$clock eq "NULL" ? "none" : "[plain [$clock getName]] ([$clock getSigType])"}] $gap]
  }
}
if {[llength $misplaced]} {
  error "clock_tree: [llength $misplaced] macro clock gates off their pins, their tree or their macros: [lrange $misplaced 0 4]"
}
puts "clock_tree: [dict size $gate_names] macro clock gates each on its own macro pin, within 15 um of the macro"

# Report the gate enables' worst setup slack, with the test controls free
set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set paths [find_timing_paths -to $enables -path_delay max -group_path_count 1]
if {[llength $paths]} {
  set path [lindex $paths 0]
  puts [format "clock_tree: gate enables, %d pins, worst setup slack %.1f ps, %s" [llength $enables] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_clock_skew
report_clock_latency

save_stage clock_tree
