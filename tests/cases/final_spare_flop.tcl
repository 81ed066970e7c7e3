# One spare cluster flop with every input on its tie cell

set block [ord::get_db_block]
set db [ord::get_db]

# Add the flop and its tie cell, unplaced
set spare [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] spare_998_sdfh_1]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_998_tie]
set tie_net [odb::dbNet_create $block spare_998_tie]
[$tie findITerm L] connect $tie_net

# Tie every input
foreach pin {CLK D SI SE} { [$spare findITerm $pin] connect $tie_net }
puts "case: spare_998_sdfh_1 with CLK, D, SI and SE on spare_998_tie"
