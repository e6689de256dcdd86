# Shrunk core on a wider die

# Cut the core by a tenth of its height
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [$core dy] / 10}]
$block setCoreArea $smaller

# Widen the die by a tenth
set die [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 10}] [$die yMax]
$block setDieArea $wider
puts "make_bad: cut the core by a tenth of its height and widened the die by a tenth"
write_db $::env(BAD_ODB)
