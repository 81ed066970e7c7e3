# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]

# Find the clock port behind a clock pin
# The walk goes back through buffers, inverters and the RTL's clock gates.
proc clock_port_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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

# Sort the scan flops by clock
set domains {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port_of [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} { error "scan: [$inst getName] is clocked from '$port'" }
  dict lappend domains $port $inst
}
puts "scan: [llength [dict get $domains clk]] flops on clk, [llength [dict get $domains ring_clk]] on ring_clk"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Order a set of flops up one column and down the next
# The flops west of the set's median x are taken going north and the rest going south, so that
# a chain starts and ends near the south edge. With west_first 0 the order runs the other way.
proc column_order {insts west_first} {
  set placed [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
  set half [expr {[llength $placed] / 2}]
  set west [lrange $placed 0 [expr {$half - 1}]]
  set east [lrange $placed $half end]
  if {!$west_first} { lassign [list $east $west] west east }
  set north [lsort -integer -index 2 $west]
  set south [lsort -integer -decreasing -index 2 $east]
  lmap entry [concat $north $south] { lindex $entry 0 }
}

# Cut the core flops into eight strips of equal count, west to east
# Each strip is taken by the chain whose scan_in pin stands nearest it in the order of the pins.
set core [lsort -integer -index 1 [lmap inst [dict get $domains clk] { list $inst {*}[centre $inst] }]]
set count [llength $core]
set chain_order [lsort -integer -index 1 [lmap chain {0 1 2 3 4 5 6 7} { list $chain [port_x "scan_in\[$chain\]"] }]]
set chains {}
for {set strip 0} {$strip < 8} {incr strip} {
  set first [expr {$strip * $count / 8}]
  set last [expr {($strip + 1) * $count / 8 - 1}]
  set members [lmap entry [lrange $core $first $last] { lindex $entry 0 }]
  set chain [lindex $chain_order $strip 0]
  set west_first [expr {[port_x "scan_in\[$chain\]"] <= [port_x "scan_out\[$chain\]"]}]
  dict set chains $chain [column_order $members $west_first]
}
dict set chains 8 [column_order [dict get $domains ring_clk] [expr {[port_x "scan_in\[8\]"] <= [port_x "scan_out\[8\]"]}]]

# Keep each synchronizer's first stage right before its second
# A first stage must feed its second stage alone, so it never ends a chain or feeds another flop.
set moved 0
dict for {chain members} $chains {
  foreach inst $members {
    set name [$inst getName]
    if {![regexp {^(.*_sync)\.stage_one(.*)$} $name -> prefix suffix]} continue
    set second [$block findInst "$prefix.q$suffix"]
    if {$second eq "NULL"} { error "scan: no second stage for $name" }
    dict for {other list} $chains {
      set list [lsearch -all -inline -not -exact $list $inst]
      set at [lsearch -exact $list $second]
      if {$at >= 0} { set list [linsert $list $at $inst] }
      dict set chains $other $list
    }
    incr moved
  }
}
puts "scan: $moved synchronizer first stages put ahead of their second stages"

# Connect a chain from its scan_in port through the flops to its scan_out driver
# The scan_in port gets a buffer of its own. The scan_out port is driven by a buffer from a tie
# cell in the netlist, and that buffer's input moves to the last flop.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set removed_ties 0
dict for {chain members} $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set box [$in_port getBBox]
  set core_box [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core_box xMin]), [$core_box xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core_box yMin]), [$core_box yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$buffer findITerm Y] connect $net
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { error "scan: scan_out\[$chain\] is not driven by a buffer" }
  set tie_net [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
      incr removed_ties
    }
  }
  puts "scan: chain $chain holds [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
puts "scan: $removed_ties tie cells removed from the scan outputs"

# Connect the new buffers' supplies
global_connect
