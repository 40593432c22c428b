# CI checks on the globally placed tile: constraints, macros and supplies
source flow/lib/views.tcl
source flow/cgra_tile/setup.tcl

set report $::env(FLOW_BUILD)/reports/3_1_checks.rpt
set failures {}

read_views $place_vts
read_db $::env(FLOW_BUILD)/3_1_gpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints that match nothing
# Each query command is wrapped while the SDC is read, so an empty match
# fails here even where the timer would only warn.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set objects [checked_COMMAND {*}$args]
    if {[llength $objects] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $objects
  }]
}
read_sdc $::env(FLOW_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename checked_$command $command
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints and other setup faults
tee -variable setup_report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: [string trim $line]"
  }
}

# Macros
# Upright, fixed, inside the die, on the manufacturing grid, apart, and with
# the M4 pins on their tracks.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]
set m4_tracks [dict create]
foreach y [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name: orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: placement status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name: outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name: off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {![dict exists $m4_tracks $center]} {
      lappend failures "macro $name: pin [[$iterm getMTerm] getName] off the M4 tracks"
    }
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {[llength $boxes] != 5 * 16} {
  lappend failures "expected 16 macros, found [expr {[llength $boxes] / 5}]"
}

# Supplies
# Every supply pin is on its net. The grid itself, with the macros and taps,
# is checked at the end of the floorplan, since cells are not yet on rows here.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] not on $expected"
    }
  }
}

# Verdict
set handle [open $report w]
foreach failure $failures {
  puts $handle "FAIL $failure"
}
puts $handle [expr {[llength $failures] ? "FLOW CHECKS FAIL ([llength $failures])" : "FLOW CHECKS PASS"}]
close $handle
if {[llength $failures]} {
  puts [join $failures "\n"]
  exit 1
}
