# A bad B0 database for check-b0-bad: one logic cell moved by a site (CHECK_FAULT=moved) or given
# another drive strength (CHECK_FAULT=swapped)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# the first inverter that is neither a spare nor fixed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || [$inst isFixed]} continue
  if {[string match INVx1_* [[$inst getMaster] getName]]} break
}

if {$::env(CHECK_FAULT) eq "moved"} {
  lassign [$inst getLocation] x y
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  $inst setLocation [expr {$x + $site}] $y
  puts "b0_bad_cell: $name moved by [expr {double($site) / [$block getDbUnitsPerMicron]}] um"
} else {
  set master [[ord::get_db] findMaster [string map {INVx1_ INVx2_} [[$inst getMaster] getName]]]
  $inst swapMaster $master
  puts "b0_bad_cell: $name swapped to [$master getName]"
}
write_db $::env(CHECK_BAD_DB)
