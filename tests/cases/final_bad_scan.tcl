# A flop taken off its chain, an enable on a tie cell and a spare-named flop with a live input

set block [ord::get_db_block]
set db [ord::get_db]

# Find the flop whose scan input a net reaches, through any buffers and inverters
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

# Walk chain 8 to the tenth flop or later that feeds the next one straight from QN
# Chain 8 is outside the core chains' length rule, so only the flop count can catch the skip.
set count 0
set skipped [next_flop [[$block findBTerm {scan_in[8]}] getNet]]
while {$skipped ne ""} {
  set following [scan_load [[$skipped findITerm QN] getNet]]
  if {[incr count] >= 10 && $following ne ""} break
  set skipped [next_flop [[$skipped findITerm QN] getNet]]
}
if {$skipped eq ""} { error "case: chain 8 has no straight link after its tenth flop" }

# Move the next flop's scan input onto this flop's and free this one
set chain_net [[$skipped findITerm SI] getNet]
[$following findITerm SI] disconnect
[$following findITerm SI] connect $chain_net
[$skipped findITerm SI] disconnect
puts "case: [$skipped getName] taken off chain 8"

# Hold the first flop of chain 0 out of shift with a new tie cell
set tie_low [$db findMaster TIELOx1_ASAP7_75t_R]
set enable_tie [odb::dbInst_create $block $tie_low case_enable_tie]
set enable_net [odb::dbNet_create $block case_enable_tie]
[$enable_tie findITerm L] connect $enable_net
set held [next_flop [[$block findBTerm {scan_in[0]}] getNet]]
[$held findITerm SE] disconnect
[$held findITerm SE] connect $enable_net
puts "case: SE of [$held getName] on case_enable_tie"

# Add a spare-named flop with D on the skipped flop's functional input
set spare [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] spare_999_sdfh_1]
set spare_tie [odb::dbInst_create $block $tie_low spare_999_tie]
set spare_net [odb::dbNet_create $block spare_999_tie]
[$spare_tie findITerm L] connect $spare_net
foreach pin {CLK SI SE} { [$spare findITerm $pin] connect $spare_net }
set data_net [[$skipped findITerm D] getNet]
[$spare findITerm D] connect $data_net
puts "case: spare_999_sdfh_1 with CLK, SI and SE on spare_999_tie and D on [$data_net getName]"
