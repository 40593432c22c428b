# Deliberately wrong floorplan: a copy of the placed database with one SRAM turned R90

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient R90
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  puts "floorplan_turn_macro: [string map {\\ ""} [$inst getName]] turned R90"
  break
}
write_db $::env(CHECK_BAD_DB)
