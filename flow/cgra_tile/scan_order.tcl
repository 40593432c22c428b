# Scan chains in clock-tree order, and hold buffers by the pins that they serve

# Chains stitched in bands along the strip hop between leaves, clock gates and columns on nearly every
# flop, and hold repair then pads each hop for the skew between its two leaves (release 1.0: about 8,400
# of 9,509 hold buffers drove a scan input). After the tree, each chain is stitched again in the tree's
# own order, so that consecutive flops share a leaf driver.

proc scan_load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[regexp {^SDF} $name]} { return scan_flop }
  if {[regexp {^(DFF|DLL)} $name]} { return flop }
  if {[regexp {^ICG} $name]} { return gate }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} { return buffer }
  return other
}

# Depth-first walk of a clock net: returns {sum_x count flops}, the flops in walk order. A net's own
# flops form one group, in a nearest-neighbour walk from the westmost one; the groups and the subtrees
# below the net follow each other from west to east by the mean x of their flops.
proc scan_tree_walk {net} {
  set flops {}
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    switch [scan_load_kind $iterm] {
      scan_flop {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
      }
      gate {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { lappend items [scan_tree_walk $output] }
      }
      buffer {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} { lappend items [scan_tree_walk $output] }
      }
    }
  }
  if {[llength $flops]} {
    set sum 0.0
    foreach flop $flops { set sum [expr {$sum + [lindex $flop 1]}] }
    lappend items [list $sum [llength $flops] [scan_neighbour_walk $flops]]
  }
  set sum 0.0
  set count 0
  set order {}
  foreach item [lsort -real -index 0 [lmap item $items {
    expr {[lindex $item 1] ? [list [expr {[lindex $item 0] / [lindex $item 1]}] {*}$item] : [continue]}
  }]] {
    lassign $item mean item_sum item_count item_flops
    set sum [expr {$sum + $item_sum}]
    incr count $item_count
    lappend order {*}$item_flops
  }
  return [list $sum $count $order]
}

proc scan_neighbour_walk {flops} {
  set left [lsort -integer -index 1 $flops]
  set left [lassign $left current]
  set order [list [lindex $current 0]]
  while {[llength $left]} {
    lassign $current inst x y
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [lindex $left $index] other_inst other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set current [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order [lindex $current 0]
  }
  return $order
}

# the net that feeds a chain's first scan input, behind the scan_in port and its buffers
proc scan_chain_source {port} {
  set net [$port getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach load $loads {
      if {[scan_load_kind $load] eq "scan_flop" && [$load getMTerm] eq [[[$load getInst] getMaster] findMTerm SI]} {
        return $net
      }
    }
    if {[llength $loads] != 1 || [scan_load_kind [lindex $loads 0]] ne "buffer"} {
      error "scan order: [$port getName] reaches no scan input through buffers"
    }
    set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
  error "scan order: [$port getName] reaches no scan input within 20 buffers"
}

proc scan_connect {iterm net} {
  set keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $keep
}

proc scan_disconnect {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  set keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $keep
}

# Buffers left without loads once the chain moved off them are removed, back to the first net that
# still has a load.
proc scan_sweep {nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[catch {$net getName}]} continue
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [scan_load_kind $driver] ne "buffer" || [[$driver getInst] isDoNotTouch]} continue
    set inst [$driver getInst]
    set input [[$inst getFirstInput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} { lappend nets $input }
  }
  return $removed
}

proc reorder_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    dict set ports [string map {\\ ""} [$bterm getName]] $bterm
  }

  # clk_core: one list a column, from the column roots under the trunk node
  set node [$block findInst clk_core_trunk_node]
  if {$node eq "NULL"} { error "scan order: no clk_core trunk node" }
  set columns [dict create]
  foreach iterm [[[$node getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set root [$iterm getInst]
    set walk [scan_tree_walk [[$root getFirstOutput] getNet]]
    # a root's column is the one that most of its flops belong to
    set votes [dict create]
    foreach flop [lindex $walk 2] {
      if {[regexp {^g_col\\?\[(\d)\\?\]} [$flop getName] -> column]} { dict incr votes $column }
    }
    if {![dict size $votes]} {
      error "scan order: [$root getName] on the trunk node clocks no column's flops"
    }
    set column [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict lappend columns $column $walk
  }
  set core_chains 8
  set chains [dict create]
  set listed 0
  foreach column [lsort -integer [dict keys $columns]] {
    set walks [lsort -real -index 0 [lmap walk [dict get $columns $column] {
      expr {[lindex $walk 1] ? [list [expr {[lindex $walk 0] / [lindex $walk 1]}] {*}$walk] : [continue]}
    }]]
    set order [concat {*}[lmap walk $walks {lindex $walk 3}]]
    set count [llength $order]
    incr listed $count
    for {set chain 0} {$chain < $core_chains} {incr chain} {
      set first [expr {$chain * $count / $core_chains}]
      set last [expr {($chain + 1) * $count / $core_chains - 1}]
      dict lappend chains $chain {*}[lrange $order $first $last]
    }
  }
  set noc_root [[$block findBTerm clk_noc] getNet]
  set noc_walk [scan_tree_walk $noc_root]
  dict set chains 8 [lindex $noc_walk 2]
  incr listed [lindex $noc_walk 1]

  # every scan flop once
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} { incr scan_flops }
  }
  if {$listed != $scan_flops} {
    error "scan order: the trees reach $listed of $scan_flops scan flops"
  }

  # stitch again
  set old_nets {}
  set handle [open $chain_file w]
  puts $handle "# chain clock length inverted scan_in scan_out, then the flops from scan_in to scan_out"
  puts $handle "# Every hop from QN to SI inverts, so scan_out shows the scan_in bit inverted when the length is odd."
  puts $handle "# Written by the tree stage (flow/cgra_tile/scan_order.tcl) in clock-tree order."
  # the chains' ends are found before any flop moves
  set sources [dict create]
  foreach chain [dict keys $chains] {
    dict set sources $chain [scan_chain_source [dict get $ports scan_in\[$chain\]]]
  }
  foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain]
    set source [dict get $sources $chain]
    set gate [$block findInst scan_out_${chain}_gate]
    if {$gate eq "NULL"} { error "scan order: no scan_out_${chain}_gate" }
    foreach flop $flops {
      set scan_input [$flop findITerm SI]
      set old [$scan_input getNet]
      if {$old ne "NULL" && $old ne $source} { lappend old_nets $old }
      scan_disconnect $scan_input
      scan_connect $scan_input $source
      set output [$flop findITerm QN]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block [$flop getName]_scan]
        $output connect $source
      }
    }
    set end [$gate findITerm A]
    lappend old_nets [$end getNet]
    scan_disconnect $end
    scan_connect $end $source

    set clock [expr {$chain == 8 ? "clk_noc" : "clk_core"}]
    set length [llength $flops]
    puts $handle "chain $chain $clock $length [expr {$length % 2}] scan_in\[$chain\] scan_out\[$chain\]"
    foreach flop $flops {
      puts $handle "  [string map {\\ ""} [$flop getName]]"
    }
    puts [format "scan order: chain %d on %s, %d flops" $chain $clock $length]
  }
  close $handle
  puts "scan order: [scan_sweep $old_nets] buffers left without loads removed"
}

# Hold buffers by the pins that they serve, through chains of hold buffers
proc report_hold_buffers {file} {
  set counts [dict create scan 0 functional 0 both 0 none 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} continue
    set nets [list [[$inst getFirstOutput] getNet]]
    set scan 0
    set functional 0
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { set functional 1 }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match HB* [[$load getMaster] getName]]} {
          lappend nets [[$load getFirstOutput] getNet]
        } elseif {[$iterm getMTerm] eq [[$load getMaster] findMTerm SI]} {
          set scan 1
        } else {
          set functional 1
        }
      }
    }
    dict incr counts [expr {$scan && $functional ? "both" : $scan ? "scan" : $functional ? "functional" : "none"}]
  }
  set line [format "hold buffers: %d on scan inputs only, %d on functional pins only, %d on both, %d driving nothing" \
    [dict get $counts scan] [dict get $counts functional] [dict get $counts both] [dict get $counts none]]
  set handle [open $file w]
  puts $handle $line
  close $handle
  puts $line
}
