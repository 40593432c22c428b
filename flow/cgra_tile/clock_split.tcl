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
# leaves mid-strip with registers 100 to 135 um away, over 60 ps of slew at TT). Each group of
# registers farther than the bound gets its own copy of the leaf buffer, fed from the leaf's input net,
# so the depth of the tree stays the same.
proc split_far_leaves {bound} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match clkbuf_* [$leaf getName]]} continue
    set sinks {}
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
    foreach group [sink_groups $sinks $bound] {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      if {abs($center_x - $leaf_x) + abs($center_y - $leaf_y) <= $bound} continue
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
      puts [format "clock split: %s takes %d registers of %s, %.0f um from its leaf" $name [llength $group] \
        [$net getName] [expr {abs($center_x - $leaf_x) + abs($center_y - $leaf_y)}]]
      incr added
    }
  }
  puts "clock split: $added leaf copies added"
  return $added
}
