# Content of an OpenROAD database without object ids, to compare two builds of one stage whose files differ
# (repeat_02, route_14). Lines: I instance (master, location, orientation, status), A preferred access
# points of a pin by position, N net (type and sorted pins), G a global route guide, and with
# DUMP_WIRES=1 W a routed wire as its stored opcodes and values. Via values are
# ids, so two equal dumps mean equal content, and a difference on W lines alone may be via numbering.
# Usage: DUMP_INPUT=a.odb DUMP_OUTPUT=a.txt [DUMP_WIRES=1] openroad -exit -no_init -threads 1 scripts/db_content.tcl
foreach name {DUMP_INPUT DUMP_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "db_content: $name is not set"
  }
}
read_db $::env(DUMP_INPUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "db_content: $::env(DUMP_INPUT) has no block"
}
set wires [expr {[info exists ::env(DUMP_WIRES)] && $::env(DUMP_WIRES) eq "1"}]
set handle [open $::env(DUMP_OUTPUT) w]
set lines 0
foreach inst [$block getInsts] {
  puts $handle "I [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  incr lines
  foreach iterm [$inst getITerms] {
    set aps [$iterm getPrefAccessPoints]
    if {[llength $aps]} {
      puts $handle "A [$inst getName]/[[$iterm getMTerm] getName] [lmap ap $aps {$ap getPoint}]"
      incr lines
    }
  }
}
foreach net [$block getNets] {
  set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  puts $handle "N [$net getName] [$net getSigType] $pins"
  incr lines
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $handle "G [$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr lines
  }
  if {$wires} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set items {}
      for {set i 0} {$i < [$wire length]} {incr i} {
        lappend items [$wire getOpcode $i]:[$wire getData $i]
      }
      puts $handle "W [$net getName] $items"
      incr lines
    }
  }
}
close $handle
if {$lines == 0} {
  error "db_content: nothing written from $::env(DUMP_INPUT)"
}
puts "db_content: $lines lines from $::env(DUMP_INPUT)"
