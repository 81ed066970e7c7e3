# Scan chains and netlist for the shift simulation

source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set out_dir $::env(SCAN_DIR)
file mkdir $out_dir

# Follow each chain from its scan_in port to its scan_out port
# The walk passes the buffers and inverters that repair put on the chain nets, counts the
# inversions on each link, and stops at a fork.
proc next_stop {net} {
  set pending [list [list $net 0]]
  set found {}
  for {set steps 0} {[llength $pending] && $steps < 256} {incr steps} {
    set pending [lassign $pending current]
    lassign $current current inversions
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [list [$out getNet] [expr {$inversions + ($kind eq "INV")}]]
          }
        }
      }
    }
  }
  return $found
}

# Write the chain order of the database, each flop with the inversions on the link into it
set chains [open $out_dir/chains.txt w]
foreach chain {0 1 2 3 4 5 6 7 8} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set end ""
  set end_inversions 0
  while {$net ne "NULL" && [llength $members] < 100000} {
    set stops [next_stop $net]
    if {[llength $stops] != 1} break
    lassign [lindex $stops 0] kind item inversions
    if {$kind eq "port"} { set end $item; set end_inversions $inversions; break }
    lappend members [list [$item getName] $inversions]
    set net [[$item findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} { error "scan: chain $chain stops after [llength $members] flops" }
  puts $chains "chain $chain [llength $members] $end_inversions"
  foreach member $members { puts $chains [join $member " "] }
  set inverted [llength [lsearch -all -not -index 1 $members 0]]
  puts "scan: chain $chain holds [llength $members] flops, $inverted links with inverters"
}
close $chains

# Damage the netlist for the check's bad case
# The case edits the database after the chain order is written, so the order still describes the
# intended chains.
if {[info exists ::env(CHECK_CASE)]} {
  puts "scan: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Write the netlist without taps and fillers, which have no logic
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $out_dir/netlist.v
puts "scan: netlist written to $out_dir/netlist.v"
