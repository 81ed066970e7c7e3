# Misplaced sensor and a turned PC macro

# Move the sensor 6 um east of its fixed centre, keeping its old keep-out behind
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "droop_temp_sensor"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 6000}] $y
  }
}

# Turn the west bank's lowest outer macro to face the die edge
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {g_pc_bank\\?\[0\\?\][./]u_pc_ram} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
