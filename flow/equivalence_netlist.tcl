# Netlist for the equivalence check

source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]

# Take the scan outputs off, as off the reference
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

# Tie open scan inputs low
# Until the chains are stitched after the first global placement, SI pins are open, which the
# checker refuses. With scan_en held at 0 their value is never taken, so this copy ties them low.
set open_inputs {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} { lappend open_inputs $si }
  }
}
if {[llength $open_inputs]} {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] equivalence_scan_tie]
  set tie_net [odb::dbNet_create $block equivalence_scan_tie]
  [$tie findITerm L] connect $tie_net
  foreach si $open_inputs { $si connect $tie_net }
}
puts "equivalence: [llength $open_inputs] open scan inputs tied low in the copy"

# Write the netlist without taps, which have no logic
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(EQUIVALENCE_NETLIST)
