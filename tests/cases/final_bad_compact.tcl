# A compact die over its area ceiling and a crowded core

# Grow the die by 3999 x 2666 database units, which keeps it exactly 3:2
# The sensor, clk and the pins of the north and east edges then fail as well, because the check
# places them by the die's size.
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 3999}] [expr {[$die yMax] + 2666}]]

# Lower the top of the core by a fifth of its rows
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lowered [expr {round([$core dy] / double($row_height) / 5) * $row_height}]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $lowered}]]
puts "case: die grown by 3999 x 2666 database units, core lowered by $lowered"
