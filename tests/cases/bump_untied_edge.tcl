# East edge VDD strap without its vias

# Find the easternmost VDD strap on M9
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set edge ""
set edge_x ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    if {$edge_x eq "" || $x > $edge_x} {
      set edge $sbox
      set edge_x $x
    }
  }
}
if {$edge eq ""} { error "case: the VDD net has no M9 strap" }

# Collect the M8 to M9 vias on it, then destroy them
set cut {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia]} continue
    set via [$sbox getTechVia]
    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
    if {[[$via getTopLayer] getName] ne "M9"} continue
    if {[$sbox xMax] > [$edge xMin] && [$sbox xMin] < [$edge xMax] && [$sbox yMax] > [$edge yMin] && [$sbox yMin] < [$edge yMax]} {
      lappend cut $sbox
    }
  }
}
if {[llength $cut] == 0} { error "case: the VDD strap at x [expr {$edge_x / $units}] um has no M8 to M9 via" }
foreach sbox $cut { odb::dbSBox_destroy $sbox }
puts [format "case: %d M8 to M9 vias taken off the VDD strap at x %.3f um" [llength $cut] [expr {$edge_x / $units}]]
