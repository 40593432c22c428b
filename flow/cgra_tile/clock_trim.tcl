# cgra_tile clock balance once more on the ECO's extracted wires, for the sinks that the ECO's route moved
#
# The ECO balances clk_core on the route's extracted wires (clock_rebalance.tcl), then lays again the nets of the
# buffers it resized, and those wires differ from the ones it read: in route_21 the balance read 380.1 to 420.0 ps
# at SS, and the ECO's database 384.0 to 429.7 ps, with the latest sinks in column 1's top PE. This stage reads
# the ECO's database with its extraction, balances again with the same aim and window, and when it resizes
# anything, legalizes the resized buffers and routes their nets again; either way it saves the database and
# extracts it.
source flow/lib/views.tcl
source flow/lib/report.tcl
source flow/cgra_tile/setup.tcl
source flow/cgra_tile/setup_back.tcl
source flow/cgra_tile/back_stage.tcl
source flow/cgra_tile/clock_report.tcl
source flow/cgra_tile/clock_rebalance.tcl

set reports $::env(FLOW_BUILD)/reports
set start [clock seconds]
set ::clock_tree_built 1
set corners {slow typical fast}

# the ECO's settings (eco.tcl)
set trim_aim 420.0
set trim_window 42.0
set trim_passes 8
set trim_setup_margin 5.0
set trim_hold_margin 3.0

# Each net's pins, their cells' footprints and places (as in eco.tcl): a net whose list changes loses its wire.
proc trim_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set footprint [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] ""]
      lappend list [$inst getName]/[[$iterm getMTerm] getName]@$footprint@[join [$inst getLocation] ,]/[$inst getOrient]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

load_back_stage $::env(FLOW_BUILD)/5_eco.odb $corners
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_eco.spef
}
set_dont_use $repair_dont_use
set_routing_layers -signal [join $route_layers -] -clock [join $route_clock_layers -]
set block [ord::get_db_block]
report_slack_table $reports/5_4_clock_slack_before.rpt $corners

remove_fillers
set before [trim_net_pins $block]
set resized [rebalance_clock clk_core slow $trim_aim $trim_window $trim_passes $trim_setup_margin $trim_hold_margin \
  $reports/5_4_clock_balance.txt]
puts "clock trim: [llength $resized] buffers resized"

if {[llength $resized]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized} {
      lappend locked $inst
    }
  }
  global_route -start_incremental
  # each resized buffer swapped back and forth once, so that the global router takes up its nets (as in eco.tcl)
  foreach name $resized {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set cell [rebalance_cell $name]
    set other [lindex $clock_rebalance_sizes [expr {[$master getName] eq [lindex $clock_rebalance_sizes 0] ? 1 : 0}]]
    replace_cell $cell $other
    replace_cell $cell [$master getName]
  }
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  set touched 0
  dict for {name pins} [trim_net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "clock trim: $touched nets rerouted"
  global_route -end_incremental -congestion_report_file $reports/5_4_clock_congestion.rpt
  clear_clock_ndrs $block
  detailed_route -output_drc $reports/5_4_clock_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
}
filler_placement [concat $decap_cells $fill_cells]
check_placement -verbose
global_connect
save_stage 5_4_clock

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/5_4_clock.spef
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_4_clock.spef
}
report_slack_table $reports/5_4_clock_slack.rpt $corners
report_clock_tree $reports/5_4_clock_tree.rpt
report_run $reports/5_4_clock_run.rpt $start
