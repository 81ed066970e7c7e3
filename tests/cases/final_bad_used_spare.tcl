# A used spare flop taken off its chain and an unlisted spare flop with a live input

set block [ord::get_db_block]

# Tie the used THROTTLE bit flop's scan input again and close the link round it
set used [$block findInst {u_regs.stop_disable$_SDFF_PP0_}]
set link [[$used findITerm SI] getNet]
set next [[$block findInst {u_barrier.waiting[102]$_DFFE_PP_}] findITerm SI]
set tie_net [[[$block findInst spare_2_tie] findITerm L] getNet]
[$used findITerm SI] disconnect
[$used findITerm SI] connect $tie_net
$next disconnect
$next connect $link
puts "case: [$used getName] off its chain, [[$next getInst] getName] linked past it on [$link getName]"

# Give an unused spare flop a live data input
set unused [$block findInst spare_5_sdfh_1]
set live [[[$block findInst {u_regs.alarm_seen$_SDFF_PP0_}] findITerm QN] getNet]
[$unused findITerm D] disconnect
[$unused findITerm D] connect $live
puts "case: spare_5_sdfh_1 D on [$live getName]"
