# Placement picture: macros, and the registers of each column in a colour of their own
read_db $::env(FLOW_BUILD)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false

# Odb keeps a backslash before each bracket of the flattened names, so each
# bracket and its backslash are matched by two wildcards.
for {set col 0} {$col < 4} {incr col} {
  select -name "g_col??$col??.*" -type Inst -highlight $col
}

save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1200 $::env(FLOW_BUILD)/reports/3_place.png
exit
