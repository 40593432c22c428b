# Deliberately wrong pins: a copy of the placed database with two west pins moved onto M6 beside the straps
#
# This repeats the fault of route_02, where s_axis pins on M6 lay on and beside M6 supply straps at the west
# edge. One pin is put across a strap and one 0.05 um below another, under the 0.072 um that M6 needs beside
# a wide shape.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set layer [$tech findLayer M6]
set dbu [$block getDbUnitsPerMicron]
set width [$layer getWidth]
set length [expr {round(0.132 * $dbu)}]
set gap [expr {round(0.05 * $dbu)}]

proc plain {name} {
  return [string map {\\ ""} $name]
}

# M6 straps that reach the west edge
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $layer || [$sbox xMin] > [$die xMin]} continue
      lappend straps [list [$sbox yMin] [$sbox yMax] [plain [$net getName]]]
    }
  }
}
set straps [lsort -integer -index 0 $straps]
if {[llength $straps] < 2} { error "pins_on_straps: [llength $straps] M6 straps at the west edge" }

# two s_axis data pins, each moved to its own strap
set moved {}
foreach bterm [$block getBTerms] {
  if {![string match {s_axis_tdata*} [plain [$bterm getName]]]} continue
  set index [llength $moved]
  lassign [lindex $straps [expr {[llength $straps] / 2 + $index}]] strap_low strap_high strap_net
  if {$index == 0} {
    set y0 [expr {($strap_low + $strap_high - $width) / 2}]
    set how "across $strap_net"
  } else {
    set y0 [expr {$strap_low - $gap - $width}]
    set how "[format %.3f [expr {double($gap) / $dbu}]] um below $strap_net"
  }
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [$die xMin] $y0 [expr {[$die xMin] + $length}] [expr {$y0 + $width}]
  $pin setPlacementStatus PLACED
  lappend moved "[plain [$bterm getName]] $how"
  if {[llength $moved] == 2} break
}
if {[llength $moved] != 2} { error "pins_on_straps: only [llength $moved] pins moved" }
puts "pins_on_straps: [join $moved {, }]"
write_db $::env(CHECK_BAD_DB)
