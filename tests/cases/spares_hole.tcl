# Deliberately wrong placement: a copy of the placed database without OR4x1 spares near the core centre

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set type OR4x1
set radius 45.0

proc centre {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc spares_of {block type} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp "^spare_\\d+_${type}_\\d+\$" [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
  }
  return $found
}

# logic cell nearest the core centre
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set best 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [string map {\\ ""} [$inst getName]]]} continue
  lassign [centre $inst $dbu] x y
  set distance [expr {hypot($x - $core_x, $y - $core_y)}]
  if {$distance < $best} {
    set best $distance
    set target $inst
  }
}
lassign [centre $target $dbu] target_x target_y

set before [llength [spares_of $block $type]]
set removed 0
foreach inst [spares_of $block $type] {
  lassign [centre $inst $dbu] x y
  if {hypot($x - $target_x, $y - $target_y) > $radius} continue
  # The tie nets are dont_touch, which blocks the disconnect, so each is released and set back.
  set held {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} { lappend held $net }
  }
  foreach net $held { $net setDoNotTouch 0 }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach net $held { $net setDoNotTouch 1 }
  incr removed
}

# the target must now be out of reach of every remaining spare of the type
set left [spares_of $block $type]
set nearest 1e9
foreach inst $left {
  lassign [centre $inst $dbu] x y
  set nearest [expr {min($nearest, hypot($x - $target_x, $y - $target_y))}]
}
if {!$removed || $before - [llength $left] != $removed || $nearest <= $radius} {
  error "spares_hole: $removed of $before $type spares removed, nearest left [format %.1f $nearest] um"
}
puts [format "spares_hole: %d of %d %s spares removed, %s at (%.1f, %.1f) now %.1f um from the nearest" \
  $removed $before $type [string map {\\ ""} [$target getName]] $target_x $target_y $nearest]
write_db $::env(CHECK_BAD_DB)
