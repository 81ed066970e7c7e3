# Too many SLVT cells, a stretched outline and a crowded core

# Swap every RVT cell that has an SLVT twin
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL"} { $inst swapMaster $twin }
}

# Widen the die by a tenth
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 10}] [$die yMax]]

# Add unplaced buffers worth a fifth of the core
set decap [$db findMaster BUFx16f_ASAP7_75t_R]
set core [$block getCoreArea]
set count [expr {int(0.2 * [$core dx] * [$core dy] / ([$decap getWidth] * [$decap getHeight]))}]
for {set index 0} {$index < $count} {incr index} { odb::dbInst_create $block $decap "case_buffer_$index" }
