# Soft column guides: each cell starts global placement inside its own span
#
# OpenROAD's placer treats every region as a hard fence, so a guide here is
# only the point where a cell starts. Cells of g_col[c] start over column c,
# the stream input logic over the west gap, the output logic over the east
# gap and the scheduler mid-strip. The placer then moves every cell freely.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# column spans from the macros that each column owns
array unset span
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp {g_col\\?\[(\d)\\?\]} [$inst getName] -> col
  set box [$inst getBBox]
  if {![info exists span($col)]} {
    set span($col) [list [$box xMin] [$box xMax]]
  }
  lassign $span($col) x0 x1
  set span($col) [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
}
set gap [expr {[lindex $span(0) 0] - [$core xMin]}]
for {set col 0} {$col < 4} {incr col} {
  lassign $span($col) x0 x1
  set guide(g_col\[$col\]) [list $x0 [expr {$x1 + $gap}]]
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach {prefix x0 x1} [list \
    u_noc_rx [$core xMin] [expr {[$core xMin] + $gap}] \
    u_pkt_decode [$core xMin] [expr {[$core xMin] + $gap}] \
    u_scheduler [expr {$middle - $gap / 2}] [expr {$middle + $gap / 2}] \
    u_out_engine [expr {[$core xMax] - $gap}] [$core xMax] \
    u_noc_tx [expr {[$core xMax] - $gap}] [$core xMax]] {
  set guide($prefix) [list $x0 $x1]
}

# start points, spread evenly and repeatably
expr {srand(1)}
set seeded 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {![regexp {^(g_col\\?\[\d\\?\]|u_[a-z_]+)} [$inst getName] -> prefix]} {
    continue
  }
  set prefix [string map {\\ ""} $prefix]
  if {![info exists guide($prefix)]} {
    continue
  }
  lassign $guide($prefix) x0 x1
  set x [expr {int($x0 + rand() * ($x1 - $x0))}]
  set y [expr {int([$core yMin] + rand() * ([$core dy] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr seeded
}
puts "guides: $seeded cells started in their column or end span"
