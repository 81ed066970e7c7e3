# Input port buffers

# Give back a buffer to every input port that meets logic without one
# Repair can remove a port buffer as it shortens a path; ring_rst_n then met its synchronizer's
# reset pins directly, and sign-off wants a buffer between a switching port and any logic. A port
# that feeds only flops' data or scan inputs is left as repair made it.
set block [ord::get_db_block]
set restored 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|INV|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  if {![llength $loads]} continue
  set logic 0
  foreach load $loads {
    set master [[[$load getInst] getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master] || [[$load getMTerm] getName] ni {D SI}} { set logic 1 }
  }
  if {!$logic} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "port_buffer_[$port getName]"]
  set box [$port getBBox]
  set core_box [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core_box xMin]), [$core_box xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core_box yMin]), [$core_box yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "[$port getName]_buffered"]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  incr restored
  puts "lp: input port [$port getName] met [lrange [lmap load $loads { string cat [[[$load getInst] getMaster] getName]/[[$load getMTerm] getName] }] 0 2] without a buffer of its own; buffer restored"
}
if {$restored} {
  global_connect
  detailed_placement
}
puts "lp: $restored input port buffers restored"
