# Block pins on the short edges only, stream in at the west, stream out at the east

set west [get_ports $west_pins]
set east [get_ports $east_pins]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*

# The clocks enter at mid-west, where the clock trunk starts.
set die_height [expr {[[[ord::get_db_block] getDieArea] dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set clock_low [expr {$die_height / 2 - 2}]
set clock_high [expr {$die_height / 2 + 2}]
set_io_pin_constraint -pin_names [get_ports $clock_pins] -region left:$clock_low-$clock_high

place_pins -hor_layers $pin_layers -ver_layers M5 \
  -exclude top:* -exclude bottom:* \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 1
