# Broken constraints, macro and supply

# Read an extra constraint file with a port that does not exist and an output left without delay
set extra_sdc tests/cases/ci_bad_constraints.sdc

# Loosen a barrier macro and move it onto its neighbour
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {g_bar_bank\\?\[1\\?\][./]u_bar_ram} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 20000}]
  }
}

# Disconnect the VSS pin of one tap cell
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    break
  }
}
