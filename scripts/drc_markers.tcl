# Router markers by type and layer, by the cell under each marker, and in the columns of the M5 straps'
# via stacks
# usage: MARKER_DB=x.odb MARKER_REPORT=drc.rpt openroad -exit -no_init scripts/drc_markers.tcl

read_db $::env(MARKER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# markers
set handle [open $::env(MARKER_REPORT)]
set markers {}
set type ""
set sources ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^violation type: (.*)$} $line -> type]} continue
  if {[regexp {^\s*srcs: (.*)$} $line -> sources]} continue
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    lappend markers [list $type $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $sources]
  } elseif {[regexp {bbox} $line]} {
    error "unparsed marker line: $line"
  }
}
close $handle
if {[llength $markers] == 0} {
  puts "no markers in $::env(MARKER_REPORT)"
}

# cell area by master family, over the whole block
array set family_area {}
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set family [regsub {_ASAP7_75t_\w+$} [$master getName] ""]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set family_area($family) [expr {[info exists family_area($family)] ? $family_area($family) + $area : $area}]
  set total_area [expr {$total_area + $area}]
}

# M5 supply straps, whose via stacks to the M2 rails fill a column under each strap
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ne "M5"} continue
      lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

array set by_class {}
array set by_family {}
array set near_strap {}
foreach marker $markers {
  lassign $marker type layer x y sources
  set class "$type $layer"
  incr by_class($class)
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set hit 0
  foreach strap $straps {
    lassign $strap slayer sx0 sy0 sx1 sy1
    if {$px >= $sx0 - 200 && $px <= $sx1 + 200 && $py >= $sy0 && $py <= $sy1} {
      set hit 1
      break
    }
  }
  if {$hit} {
    incr near_strap($class)
  }
}

# the cell under each marker, by a lookup of rows of instances
set box_list {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set bbox [$inst getBBox]
  lappend box_list [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] [regsub {_ASAP7_75t_\w+$} [$master getName] ""]]
}
set bin [expr {2 * $dbu}]
array set grid {}
foreach entry $box_list {
  lassign $entry x0 y0 x1 y1 family
  for {set gx [expr {$x0 / $bin}]} {$gx <= $x1 / $bin} {incr gx} {
    for {set gy [expr {$y0 / $bin}]} {$gy <= $y1 / $bin} {incr gy} {
      lappend grid($gx,$gy) $entry
    }
  }
}
set hits 0
proc compare_hits {a b} {
  expr {$::by_family($b) - $::by_family($a)}
}
foreach marker $markers {
  lassign $marker type layer x y
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set key "[expr {$px / $bin}],[expr {$py / $bin}]"
  if {![info exists grid($key)]} continue
  foreach entry $grid($key) {
    lassign $entry x0 y0 x1 y1 family
    if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
      incr by_family($family)
      incr hits
    }
  }
}

puts [format "%-34s %7s %12s" "marker class" count "M5 column"]
foreach class [lsort [array names by_class]] {
  set near [expr {[info exists near_strap($class)] ? $near_strap($class) : 0}]
  puts [format "%-34s %7d %12d" $class $by_class($class) $near]
}
puts "markers [llength $markers]"
puts ""
puts [format "%-16s %7s %9s %10s %7s" "cell under" markers "share %" "area %" ratio]
set shown 0
foreach family [lsort -command compare_hits [array names by_family]] {
  set share [expr {100.0 * $by_family($family) / $hits}]
  set area [expr {100.0 * $family_area($family) / $total_area}]
  puts [format "%-16s %7d %9.1f %10.2f %7.1f" $family $by_family($family) $share $area [expr {$area > 0 ? $share / $area : 0}]]
  if {[incr shown] >= 15} break
}
