read_db $::env(INPUT)

# Shrink the die and the core by one row at the top, as a core sized from the
# cell area would be once the ties are shared
set block [ord::get_db_block]
set row [expr {int(3.78 * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - $row}]]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $row}]]

write_db $::env(OUTPUT)
