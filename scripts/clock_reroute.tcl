# cgra_tile clock nets round a macro on the routed block, routed again ahead of the ECO (not a step of the build)
#
# route_21's second to sixth starts ran this file from 14983f5 to b062216 (its last version, stage 5_3_clock at
# flow/cgra_tile/clock_reroute.tcl, with flow/cgra_tile/clock_rebalance.tcl). None of its ways to have the
# incremental global router take up a net did so for more than one of the nine nets (runs/route_21.rst), and the
# last left five in place for want of a free site beside their drivers, so the build does not call it.
#
# The tree stage places and balances its clock nets on wires estimated from placement, which run straight
# between the pins. Where a macro lies between a clock net's driver and some of its loads, the first global route
# can take the net round the macro's end instead of over it (the SRAMs block M1 to M4 only), and the detailed
# route keeps that: on route_17's routed database 9 clock nets ran more than 20 um beyond the spanning tree of their
# pins by their guides. A net that the ECO's incremental global route took up again, because its driver was
# resized, came back over the macro in route_21 (clknet_leaf_22 and clknet_leaf_23 of column 2). So this stage
# finds every such net by its guides, has the incremental global router take it up (its driver steps one or
# two sites aside on its row, which the router hears; the driver's nets lose their wires), routes them again and
# extracts. The ECO then balances the tree on these wires (clock_rebalance.tcl). No cell is added or resized; the
# drivers of those nets move by a site or two.
source flow/lib/views.tcl
source flow/lib/report.tcl
source flow/cgra_tile/setup.tcl
source flow/cgra_tile/setup_back.tcl
source flow/cgra_tile/back_stage.tcl
source flow/cgra_tile/clock_report.tcl
source flow/cgra_tile/clock_rebalance.tcl

# A clock net whose guide runs more than this beyond the spanning tree of its pins, round a macro, is routed
# again. 20 um of wire on the clock layers is about 10 ps at SS; route_17's worst such net ran 55.7 um beyond
# and cost its registers 27 ps (skew_02). The check of the final DEF (scripts/check_clock_routes.py) uses the
# same limit on the routed wire.
set clock_reroute_limit 20.0

set reports $::env(FLOW_BUILD)/reports
set start [clock seconds]
set ::clock_tree_built 1

# Guide length of a net: each guide box runs along its longer side, one global routing cell less.
proc clock_guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    incr length [expr {max($width, $height) - min($width, $height)}]
  }
  return $length
}

proc clock_pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# Rectilinear minimum spanning tree of a list of points
proc clock_spanning_tree {points} {
  set count [llength $points]
  if {$count < 2} { return 0 }
  set inside [lrepeat $count 0]
  set distance [lrepeat $count inf]
  lset distance 0 0
  set total 0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $inside $index] && ($best < 0 || [lindex $distance $index] < [lindex $distance $best])} {
        set best $index
      }
    }
    lset inside $best 1
    set total [expr {$total + [lindex $distance $best]}]
    lassign [lindex $points $best] best_x best_y
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $inside $index]} continue
      lassign [lindex $points $index] x y
      set reach [expr {abs($x - $best_x) + abs($y - $best_y)}]
      if {$reach < [lindex $distance $index]} {
        lset distance $index $reach
      }
    }
  }
  return $total
}

proc clock_macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Does a macro overlap the box spanned by two points?
proc clock_box_meets_macro {boxes x0 y0 x1 y1} {
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $high_x && $bx1 > $low_x && $by0 < $high_y && $by1 > $low_y} {
      return 1
    }
  }
  return 0
}

# Clock nets whose guides go round a macro: {net extra guide tree} with lengths in um
proc clock_detours {block limit} {
  set micron [$block getDbUnitsPerMicron]
  set boxes [clock_macro_boxes $block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set points [lmap iterm [$net getITerms] {clock_pin_point $iterm}]
    if {[llength $points] < 2} continue
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set inside [clock_box_meets_macro $boxes [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    if {!$inside} continue
    set guide [expr {double([clock_guide_length $net]) / $micron}]
    if {$guide == 0} {
      error "clock detours: [$net getName] has pins across a macro and no guides"
    }
    set tree [expr {double([clock_spanning_tree $points]) / $micron}]
    if {$guide - $tree > $limit} {
      lappend found [list $net [expr {$guide - $tree}] $guide $tree]
    }
  }
  return $found
}

load_back_stage $::env(FLOW_BUILD)/5_route.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $route_layers -] -clock [join $route_clock_layers -]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Is the place of a cell at x y on a row and clear of every other cell (fillers are out)?
proc reroute_place_free {block inst x y} {
  set x1 [expr {$x + [[$inst getMaster] getWidth]}]
  set y1 [expr {$y + [[$inst getMaster] getHeight]}]
  set on_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x1} {
      set on_row 1
      break
    }
  }
  if {!$on_row} { return 0 }
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set box [$other getBBox]
    if {[$box yMax] <= $y || [$box yMin] >= $y1 || [$box xMax] <= $x || [$box xMin] >= $x1} continue
    return 0
  }
  return 1
}

set found [clock_detours $block $clock_reroute_limit]
puts "clock reroute: [llength $found] clock nets round a macro on the routed database"
set taken 0
if {[llength $found]} {
  remove_fillers
  global_route -start_incremental
  foreach item $found {
    lassign $item net extra guide tree
    set output [$net getFirstOutput]
    set driver [expr {$output eq "NULL" ? "NULL" : [$output getInst]}]
    set master [expr {$driver eq "NULL" ? "" : [[$driver getMaster] getName]}]
    set index [lsearch -exact $clock_rebalance_sizes $master]
    if {$index < 0} {
      puts [format "clock reroute: %s, %.1f um beyond its tree, left: its driver is no buffer of the tree" \
        [$net getName] $extra]
      continue
    }
    set input [[$driver findITerm A] getNet]
    set feeder [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    if {$feeder ne "NULL" && [string match *_trunk_* [[$feeder getInst] getName]]} {
      puts [format "clock reroute: %s, %.1f um beyond its tree, left: its driver hangs on the trunk, whose wire stays" \
        [$net getName] $extra]
      continue
    }
    # The incremental router takes up the nets of a cell that ends up elsewhere: in route_21's second to fifth
    # starts and a probe, a swap of size and back, a step aside and back, the loads connected again or a mirror in
    # place left the guides as they were, while a driver that stayed one site aside had its net laid over the SRAM
    # (clknet_leaf_10_clk_core_tap_column3_net: 30.8 um of guide against a 32.4 um tree). So the driver steps to
    # the nearest free place one or two sites aside on its row.
    lassign [$driver getLocation] x y
    set moved 0
    foreach steps {1 -1 2 -2} {
      set new_x [expr {$x + $steps * $site_width}]
      if {[reroute_place_free $block $driver $new_x $y]} {
        $driver setLocation $new_x $y
        set moved 1
        break
      }
    }
    if {!$moved} {
      puts [format "clock reroute: %s, %.1f um beyond its tree, left: no free site beside its driver" [$net getName] $extra]
      continue
    }
    # every net of the driver loses its wire, since its pins moved
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
      set wire [$pin_net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    incr taken
    puts [format "clock reroute: %s, guide %.1f um against a %.1f um tree, taken up" [$net getName] $guide $tree]
  }
  global_route -end_incremental -congestion_report_file $reports/5_3_clock_congestion.rpt
  set left [clock_detours $block $clock_reroute_limit]
  puts "clock reroute: $taken nets taken up, [llength $left] round a macro after the global route"
  foreach item $left {
    lassign $item net extra guide tree
    puts [format "  %s: guide %.1f um against a %.1f um tree" [$net getName] $guide $tree]
  }
}

if {$taken} {
  clear_clock_ndrs $block
  detailed_route -output_drc $reports/5_3_clock_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
}
if {[llength $found]} {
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
