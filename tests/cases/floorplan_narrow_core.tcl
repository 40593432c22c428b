# Deliberately wrong floorplan: a copy of the floorplan database with its core 10% narrower

read_db $::env(CHECK_FLOORPLAN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set old_area [expr {double([$core dx]) * [$core dy]}]

set x_max [expr {[$core xMin] + round(0.9 * [$core dx])}]
$block setCoreArea [odb::Rect core_narrow [$core xMin] [$core yMin] $x_max [$core yMax]]

# the item divides by this area, so the change must show in it
set core [$block getCoreArea]
set ratio [expr {double([$core dx]) * [$core dy] / $old_area}]
if {abs($ratio - 0.9) > 0.001} { error "floorplan_narrow_core: core area is [format %.3f $ratio] of the original" }
puts [format "floorplan_narrow_core: core now %.3f um wide, %.1f%% of its area" \
  [expr {[$core dx] / double([$block getDbUnitsPerMicron])}] [expr {100 * $ratio}]]
write_db $::env(CHECK_BAD_DB)
