# Instances that one database adds to another, and earlier instances that moved, by placement status and
# cell family. route_07 used it to count the ECO's hold buffers, whose number the repair's own line
# misstated.
# usage: DB_BEFORE=a.odb DB_AFTER=b.odb openroad -exit -no_init scripts/db_changes.tcl
foreach var {DB_BEFORE DB_AFTER} {
  if {![info exists ::env($var)] || ![file exists $::env($var)]} {
    error "db_changes: $var must name a database"
  }
}
read_db $::env(DB_BEFORE)
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set after_db [odb::dbDatabase_create]
odb::read_db $after_db $::env(DB_AFTER)
set kinds [dict create]
set moved 0
set added 0
foreach inst [[[$after_db getChip] getBlock] getInsts] {
  regsub {_ASAP7.*} [[$inst getMaster] getName] "" family
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    dict incr kinds "added [$inst getPlacementStatus] $family"
  } elseif {[dict get $before $name] ne [$inst getLocation]} {
    incr moved
    dict incr kinds "moved [$inst getPlacementStatus] $family"
  }
}
puts "db_changes: $added added, $moved moved"
foreach key [lsort [dict keys $kinds]] {
  puts "db_changes: $key [dict get $kinds $key]"
}
