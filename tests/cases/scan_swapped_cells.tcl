# Two neighbouring flops of chain 3 swapped

# Find the flop whose scan input a net reaches, through any buffers and inverters
set block [ord::get_db_block]
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  return ""
}
proc next_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set flop [scan_load $current]
    if {$flop ne ""} { return $flop }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal]} { lappend pending [$out getNet] }
      }
    }
  }
  return ""
}

# Walk chain 3 to the tenth flop or later that starts three links straight from QN to SI
set count 0
set before [next_flop [[$block findBTerm {scan_in[3]}] getNet]]
while {$before ne ""} {
  set first [scan_load [[$before findITerm QN] getNet]]
  set second [expr {$first eq "" ? "" : [scan_load [[$first findITerm QN] getNet]]}]
  set third [expr {$second eq "" ? "" : [scan_load [[$second findITerm QN] getNet]]}]
  if {[incr count] >= 10 && $third ne ""} break
  set before [next_flop [[$before findITerm QN] getNet]]
}
if {$before eq ""} { error "case: chain 3 has no three straight links in a row" }

# Reconnect the order before, first, second, third as before, second, first, third
set before_net [[$before findITerm QN] getNet]
set first_net [[$first findITerm QN] getNet]
set second_net [[$second findITerm QN] getNet]
foreach {flop net} [list $second $before_net $first $second_net $third $first_net] {
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $net
}
puts "case: [$first getName] and [$second getName] swapped in chain 3"
