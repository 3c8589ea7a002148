read_db $::env(DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# NORTH HALF OF THE CORE REMOVED
# The same cells in half the core read about twice the utilization.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [$core xMax] $middle]
puts "damaged: core cut to [expr {[$core dx] / 1e3}] x [expr {($middle - [$core yMin]) / 1e3}] um"
write_db $::env(BAD_DB)
