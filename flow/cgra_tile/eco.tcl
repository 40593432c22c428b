# cgra_tile timing ECO on the routed database: repair on extracted parasitics, then reroute what moved
source flow/lib/views.tcl
source flow/lib/report.tcl
source flow/cgra_tile/setup.tcl
source flow/cgra_tile/setup_back.tcl
source flow/cgra_tile/back_stage.tcl
source flow/cgra_tile/clock_report.tcl

set reports $::env(FLOW_BUILD)/reports
set start [clock seconds]
set ::clock_tree_built 1

load_back_stage $::env(FLOW_BUILD)/5_route.odb
set_dont_use $repair_dont_use
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_route.spef
}
set_routing_layers -signal [join $route_layers -] -clock [join $route_clock_layers -]
report_slack_table $reports/5_eco_slack_before.rpt

# Each net's pins and their places, to find the nets that the repair touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set block [ord::get_db_block]
remove_fillers
set before [net_pins $block]

# Unchanged cells are locked so that only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
global_route -start_incremental
# slew and capacitance first, then setup and hold, all on the extracted parasitics
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
# route_02 came to the ECO with 4,286 endpoints within the hold margin at FF, far more than the 1% cap
# of global route allows, so the ECO gets the cap of the tree stage.
repair_hold $repair_hold_margin $repair_hold_buffers
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every net whose pins changed or moved go, so that the router takes them up again.
set after [net_pins $block]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
filler_placement [concat $decap_cells $fill_cells]
check_placement -verbose
global_connect
save_stage 5_eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/5_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_eco.spef
}
report_slack_table $reports/5_eco_slack.rpt
report_timing_summary $reports/5_eco_timing.rpt
report_run $reports/5_eco_run.rpt $start
