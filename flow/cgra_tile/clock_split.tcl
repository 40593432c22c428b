# Leaf clock nets with far registers

# Registers sorted along the strip, split where a gap is wider than the bound
proc sink_groups {sinks bound} {
  set groups {}
  set group {}
  set last {}
  foreach sink [lsort -real -index 1 $sinks] {
    lassign $sink iterm x y
    if {$last ne "" && $x - $last > $bound} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
    set last $x
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

# The H-tree of a sparse clock can leave a leaf buffer far from its registers (route_02: clk_noc_regs
# leaves mid-strip with registers 100 to 135 um away, over 60 ps of slew at TT). The registers farther
# than the bound are grouped along the strip, and each group gets its own copy of the leaf buffer, fed
# from the leaf's input net, so the depth of the tree stays the same. When no register stays near the
# leaf, the leaf itself moves to its largest group with its dummy loads, since a leaf left with only a
# dummy load costs a buffer and wire for nothing (cts_06). The drivers of the nets that now reach the
# far groups are sized up to the last and largest of the tree's buffers, because the long wire moves
# onto those nets.
proc split_far_leaves {bound buffers {centre_bound 0}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set added 0
  set moved 0
  set centred 0
  set feeds {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match clkbuf_* [$leaf getName]]} continue
    set sinks {}
    set dummies {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        # dummy loads of the tree builder (clkload*) drive nothing and stay on the leaf
        set drives 0
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set drives 1
          }
        }
        incr other $drives
        if {!$drives} {
          lappend dummies $inst
        }
        continue
      }
      lassign [$inst getLocation] x y
      lappend sinks [list $iterm [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
    if {$other || ![llength $sinks]} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set leaf_x [expr {double($leaf_x) / $micron}]
    set leaf_y [expr {double($leaf_y) / $micron}]
    set input [[$leaf findITerm A] getNet]

    # far groups, largest first
    # Each register is judged on its own distance. Grouping first let a chain of registers less than the
    # bound apart carry one of them 47 um from its leaf, 12 ps behind the rest of the leaf (cts_07).
    set far_sinks {}
    set near 0
    foreach sink $sinks {
      if {abs([lindex $sink 1] - $leaf_x) + abs([lindex $sink 2] - $leaf_y) > $bound} {
        lappend far_sinks $sink
      } else {
        incr near
      }
    }
    # the leaf moves to the centre of the registers that it keeps
    # A leaf that the H-tree leaves at its branch point drives its registers over a long wire on the low
    # layers: on route_08 a BUFx12 stood 28 um from u_noc_tx entry registers, and its wire took the slew
    # from 33.7 to 68.7 ps at TT. The move puts that distance on the leaf's input net, which carries a
    # single buffer input.
    if {$near && $centre_bound > 0} {
      set kept [lmap sink $sinks {expr {abs([lindex $sink 1] - $leaf_x) + abs([lindex $sink 2] - $leaf_y) > $bound ? [continue] : $sink}}]
      set xs [lmap sink $kept {lindex $sink 1}]
      set ys [lmap sink $kept {lindex $sink 2}]
      set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set distance [expr {abs($center_x - $leaf_x) + abs($center_y - $leaf_y)}]
      # the move must keep every register within the bound
      set reach 0.0
      foreach sink $kept {
        set reach [expr {max($reach, abs([lindex $sink 1] - $center_x) + abs([lindex $sink 2] - $center_y))}]
      }
      if {$distance > $centre_bound && $reach <= $bound} {
        foreach inst [concat [list $leaf] $dummies] {
          $inst setLocation [expr {round($center_x * $micron)}] [expr {round($center_y * $micron)}]
          $inst setPlacementStatus PLACED
        }
        puts [format "clock split: %s moves %.0f um to the centre of its %d registers of %s" [$leaf getName] \
          $distance [llength $kept] [$net getName]]
        incr centred
      }
    }
    set far {}
    foreach group [sink_groups $far_sinks $bound] {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set distance [expr {abs($center_x - $leaf_x) + abs($center_y - $leaf_y)}]
      lappend far [list [llength $group] $center_x $center_y $distance $group]
    }
    if {![llength $far]} continue
    set far [lsort -integer -decreasing -index 0 $far]
    dict set feeds [$input getName] $input

    # the leaf moves when it keeps no registers
    if {!$near} {
      set far [lassign $far first]
      lassign $first count center_x center_y distance
      foreach inst [concat [list $leaf] $dummies] {
        $inst setLocation [expr {round($center_x * $micron)}] [expr {round($center_y * $micron)}]
        $inst setPlacementStatus PLACED
      }
      puts [format "clock split: %s moves %.0f um to its %d registers of %s" [$leaf getName] $distance $count \
        [$net getName]]
      incr moved
    }

    foreach item $far {
      lassign $item count center_x center_y distance group
      set name clock_split_$added
      set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
      set split_net [odb::dbNet_create $block ${name}_net]
      $split_net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $split_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $split_net
      }
      $buffer setLocation [expr {round($center_x * $micron)}] [expr {round($center_y * $micron)}]
      $buffer setPlacementStatus PLACED
      puts [format "clock split: %s takes %d registers of %s, %.0f um from its leaf" $name $count \
        [$net getName] $distance]
      incr added
    }
  }

  # drivers of the nets that feed far groups
  set driver_cell [lindex $buffers end]
  set master [[ord::get_db] findMaster $driver_cell]
  set sized 0
  dict for {name input} $feeds {
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set old [[$inst getMaster] getName]
    set size [lsearch -exact $buffers $old]
    if {$size < 0 || $size == [llength $buffers] - 1} continue
    $inst swapMaster $master
    puts "clock split: [$inst getName] on $name sized from $old to $driver_cell"
    incr sized
  }
  puts "clock split: $added leaf copies added, $moved leaves moved, $centred leaves centred, $sized feeding drivers sized up"
  return $added
}
