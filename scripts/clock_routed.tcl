# cgra_tile clock nets round a macro on the routed block, split and routed again ahead of the ECO (not a step of the
# build)
#
# route_20 ran this file from b40a134, where it lay at flow/cgra_tile/clock_routed.tcl (stage 5_3_clock, with
# flow/cgra_tile/clock_detour.tcl) and the ECO read its database and SPEF. On route_17's routed database it split
# all 9 nets in one round with 32 copies and left none by the guides, but two chains were fed from the trunk node's
# net, which the route then laid 20.6 um beyond its pins' spanning tree without its spacing rule, and one from
# column 2's multiplier stage gate (ICGx1): clk_core's latency at SS (report_clock_tree) went from 363.4-489.8 ps
# to 343.8-567.4 ps, setup to -53.8 ps and hold to -56.7 ps (runs/route_20.rst). The build does not call it; to
# run it as route_20 did, check out b40a134.
#
# The tree stage places and balances its clock nets on wires estimated from placement, which run straight
# between the pins. Where a macro lies between a clock net's driver and some of its loads, the global route can
# take the net round the macro's end instead of over it, and the detailed route keeps that. This stage finds
# such nets on the routed database by their guides (clock_detour.tcl: guide more than clock_detour_limit beyond
# the rectilinear spanning tree of the pins, a macro in the pins' box), gives the loads across the macro to a
# copy of the driver's buffer chain, in rounds, each routed globally again, takes the wires of every net whose
# pins changed, routes those nets and extracts. The ECO then balances the tree on these extracted wires
# (clock_rebalance.tcl), so the copies' arrivals are read on their routed wires.
source flow/lib/views.tcl
source flow/lib/report.tcl
source flow/cgra_tile/setup.tcl
source flow/cgra_tile/setup_back.tcl
source flow/cgra_tile/back_stage.tcl
source flow/cgra_tile/clock_report.tcl
source flow/cgra_tile/clock_detour.tcl

# A clock net whose guide runs more than this beyond the spanning tree of its pins, round a macro, is split.
# 20 um of wire on the clock layers is about 10 ps at SS; route_17's worst such net ran 55.7 um beyond and
# cost its registers 27 ps (skew_02). The check of the final DEF (scripts/check_clock_routes.py) uses the same
# limit on the routed wire.
set clock_detour_limit 20.0

set reports $::env(FLOW_BUILD)/reports
set start [clock seconds]
set ::clock_tree_built 1

# Each net's pins, their cells and places; a net whose list changes loses its wire (as in eco.tcl)
proc routed_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@[join [$inst getLocation] ,]/[$inst getOrient]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

load_back_stage $::env(FLOW_BUILD)/5_route.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $route_layers -] -clock [join $route_clock_layers -]
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set found [clock_detours $block $clock_detour_limit]
puts "clock routed: [llength $found] clock nets round a macro on the routed database"
foreach item $found {
  lassign $item net extra guide tree
  puts [format "  %s: guide %.1f um against a %.1f um tree" [$net getName] $guide $tree]
}

set mended_total 0
if {[llength $found]} {
  remove_fillers
  set before [routed_net_pins $block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  for {set round 1} {$round <= 3} {incr round} {
    if {![llength [clock_detours $block $clock_detour_limit]]} break
    global_route -start_incremental
    set mended [mend_clock_detours $clock_detour_limit $clock_cluster_diameter]
    incr mended_total $mended
    # only the copies move in legalization
    foreach inst $locked {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst $locked {
      if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    set touched 0
    dict for {name pins} [routed_net_pins $block] {
      if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr touched
        }
      }
    }
    global_route -end_incremental -congestion_report_file $reports/5_3_clock_congestion_$round.rpt
    puts "clock routed: round $round, $mended nets split, $touched nets lose their wires"
    if {!$mended} break
  }
  set left [clock_detours $block $clock_detour_limit]
  puts "clock routed: [llength $left] clock nets round a macro left after the global route"
  foreach item $left {
    lassign $item net extra guide tree
    puts [format "  %s: guide %.1f um against a %.1f um tree" [$net getName] $guide $tree]
  }
}

if {$mended_total} {
  clear_clock_ndrs $block
  detailed_route -output_drc $reports/5_3_clock_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
  filler_placement [concat $decap_cells $fill_cells]
  check_placement -verbose
  global_connect
}
save_stage 5_3_clock

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/5_3_clock.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_3_clock.spef
}
report_slack_table $reports/5_3_clock_slack.rpt
report_clock_tree $reports/5_3_clock_tree.rpt
report_run $reports/5_3_clock_run.rpt $start
