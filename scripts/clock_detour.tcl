# Clock nets that the route takes round a macro (procedures for clock_routed.tcl; not a step of the build)
#
# route_18 ran the first version from efe7e5d (flow/cgra_tile/clock_detour.tcl, called by route.tcl after the global
# route) and route_20 this version from b40a134 (same place, called by clock_routed.tcl on the routed block). Both
# are in runs/route_18.rst and runs/route_20.rst.
#
# The tree stage balances its leaves on wires estimated from placement, which run straight between the pins.
# Where a macro lies between a clock net's driver and some of its loads, the global route can take the net round
# the macro's end instead of over it: in route_16 and route_17 clknet_leaf_23_clk_core_tap_column2_net had its
# driver west of column 2's bank 2 SRAM and two loads east of it, was laid 78.5 um for a 22.8 um spanning tree,
# and its 21 registers came 27 ps later than the tree stage had balanced them (skew_02).
#
# A clock net whose guides exceed the rectilinear spanning tree of its pins by more than the limit while a macro
# lies in its pins' box loses the loads that lie across that macro from its driver. They get a copy of the driver, placed at their centre, and the copy is fed the same way as the driver: the chain of
# buffers above the driver is copied up to the first net that already has a pin on the loads' side of the macro,
# within the reach, or up to the trunk node's net or a clock gate's output net, so every moved load keeps the
# same cells on its clock path, with the long wire now on a net that reaches that side anyway or that the gate
# drives. A chain that meets the trunk's root before such a net is left as it was and named. The copies drive
# fewer loads than the cells they copy, so their loads arrive early (route_18, where the global route stage
# made this split); the ECO's balance on the extracted wires sizes them (clock_rebalance.tcl).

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

# Splits the loads across a macro off each detoured net; returns the number of nets split.
proc mend_clock_detours {limit reach} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set reach_dbu [expr {$reach * $micron}]
  set boxes [clock_macro_boxes $block]
  set mended 0
  foreach item [clock_detours $block $limit] {
    lassign $item net extra guide tree
    set name [$net getName]
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      puts "clock detour: $name has no driver, left"
      continue
    }
    set driver [$output getInst]
    set rule [$net getNonDefaultRule]
    if {[string match *_trunk_* [$driver getName]] || ($rule ne "NULL" && [$rule getName] eq "clock_trunk")} {
      puts [format "clock detour: %s, %.1f um beyond its tree, is a trunk net under its own rule, left" $name $extra]
      continue
    }
    lassign [clock_pin_point $output] drive_x drive_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [clock_pin_point $iterm] x y
      if {[clock_box_meets_macro $boxes $drive_x $drive_y $x $y]} {
        lappend far $iterm
      }
    }
    if {![llength $far]} {
      puts [format "clock detour: %s, %.1f um beyond its tree, has no load across a macro from its driver, left" $name $extra]
      continue
    }
    # The copy stands at the moved load nearest their centre, which lies on their side of the macro.
    set xs [lmap iterm $far {lindex [clock_pin_point $iterm] 0}]
    set ys [lmap iterm $far {lindex [clock_pin_point $iterm] 1}]
    set mean_x [expr {([tcl::mathop::+ {*}$xs]) / double([llength $xs])}]
    set mean_y [expr {([tcl::mathop::+ {*}$ys]) / double([llength $ys])}]
    set nearest ""
    foreach x $xs y $ys {
      set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x $y]
      }
    }
    lassign $nearest - centre_x centre_y

    # the chain of buffers up to a net with a pin on the loads' side
    set chain [list $driver]
    set feed ""
    set reason ""
    for {set depth 0} {$depth < 8} {incr depth} {
      set top [lindex $chain 0]
      if {![string match BUF* [[$top getMaster] getName]]} {
        set reason "[$top getName] is no buffer"
        break
      }
      set input [[$top findITerm A] getNet]
      if {$input eq "NULL"} {
        set reason "[$top getName] has no input net"
        break
      }
      foreach iterm [$input getITerms] {
        if {[$iterm getInst] eq $top} continue
        lassign [clock_pin_point $iterm] x y
        if {abs($x - $centre_x) + abs($y - $centre_y) <= $reach_dbu
            && ![clock_box_meets_macro $boxes $x $y $centre_x $centre_y]} {
          set feed $input
          break
        }
      }
      if {$feed ne ""} break
      set parent [$input getFirstOutput]
      if {$parent eq "NULL"} {
        set reason "[$input getName] has no driver"
        break
      }
      # The trunk node's net runs the length of the strip and feeds the chain there; the chain stops
      # short of the root's net, which carries the node alone.
      if {[string match *_trunk_node [[$parent getInst] getName]]} {
        set feed $input
        break
      }
      # A clock gate is not copied (a copy would be a second latch that the netlist's proofs do not know), so
      # a chain below one is fed from the gate's output net, which then carries the long wire.
      if {[string match ICG* [[[$parent getInst] getMaster] getName]]} {
        set feed $input
        break
      }
      if {[string match *_trunk_* [[$parent getInst] getName]]} {
        set reason "the chain reaches the trunk at [[$parent getInst] getName]"
        break
      }
      set chain [linsert $chain 0 [$parent getInst]]
    }
    if {$feed eq ""} {
      if {$reason eq ""} {
        set reason "no net within 8 levels reaches the loads' side"
      }
      puts [format "clock detour: %s, %.1f um beyond its tree, left: %s" $name $extra $reason]
      continue
    }

    # copies of the chain, top first, at the centre of the moved loads
    set previous $feed
    set copies {}
    foreach inst $chain {
      set copy_name clock_detour_[incr ::clock_detour_count]
      set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
      set copy_net [odb::dbNet_create $block ${copy_name}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $previous
      [$copy findITerm Y] connect $copy_net
      $copy setLocation $centre_x $centre_y
      $copy setPlacementStatus PLACED
      lappend copies "[$inst getName]->$copy_name"
      set previous $copy_net
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $previous
    }
    puts [format "clock detour: %s, guide %.1f um against a %.1f um tree: %d loads across the macro moved to a copy at (%.1f, %.1f) um fed from %s (%s)" \
      $name $guide $tree [llength $far] [expr {$centre_x / double($micron)}] [expr {$centre_y / double($micron)}] \
      [$feed getName] [join $copies ", "]]
    incr mended
  }
  return $mended
}
set ::clock_detour_count 0
