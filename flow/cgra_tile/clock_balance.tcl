# Leaf balancing after the tree
# The builder leaves the registers behind clock gates up to 120 ps ahead of the ungated ones, and whole
# columns 50 ps apart. Early registers get delay buffers until each leaf's mean arrival at SS lies within
# the tolerance of a high quantile of the leaf means. Needs the tree built, constraints read with
# propagated clocks, and placement parasitics.

proc leaf_groups {clock} {
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend groups [[$driver getInst] getName] [get_property $pin arrival_max_rise]
  }
  return $groups
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# The tree nodes above a leaf driver, from the leaf up to the node that hangs on the trunk
proc tree_ancestors {inst} {
  set chain [list $inst]
  for {set depth 0} {$depth < 40} {incr depth} {
    set input [clock_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set parent [$driver getInst]
    if {[string match *_trunk_* [$parent getName]] || ![regexp {^(BUF|ICG)} [[$parent getMaster] getName]]} break
    set inst $parent
    lappend chain $inst
  }
  return $chain
}

# A delay goes in once at the highest node whose every leaf is early, rather than at each leaf below it:
# release 1.0 padded leaf by leaf and spent 4,406 buffers on clk_core.
proc balance_leaves {clock quantile tolerance rounds buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set means [dict create]
    dict for {driver arrivals} [leaf_groups $clock] {
      dict set means $driver [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    }
    # The target is set once, so that buffers added late do not raise it.
    if {$round == 1} {
      set sorted [lsort -real [dict values $means]]
      set target [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
    }

    # the least lateness needed below each node
    set need [dict create]
    set chains [dict create]
    dict for {driver mean} $means {
      set chain [tree_ancestors [$block findInst $driver]]
      dict set chains $driver $chain
      set deficit [expr {$target - $mean}]
      foreach node $chain {
        set name [$node getName]
        if {![dict exists $need $name] || [dict get $need $name] > $deficit} {
          dict set need $name $deficit
        }
      }
    }

    set points [dict create]
    set direct {}
    set early 0
    dict for {driver mean} $means {
      if {$mean >= $target - $tolerance} continue
      incr early
      set found 0
      foreach node [lreverse [dict get $chains $driver]] {
        if {[dict get $need [$node getName]] > $tolerance} {
          dict set points [$node getName] $node
          set found 1
          break
        }
      }
      # a driver with a branch below it that is on time delays only its own registers
      if {!$found} { lappend direct [$block findInst $driver] }
    }

    # one buffer in front of each chosen node per round
    dict for {name inst} $points {
      set input [clock_input $inst]
      set parent [$input getNet]
      set buffer_name clock_balance_${clock}_$added
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set net [odb::dbNet_create $block ${buffer_name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      $input disconnect
      $input connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      incr added
    }
    foreach inst $direct {
      set output [[$inst getFirstOutput] getNet]
      set buffer_name clock_balance_${clock}_$added
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set net [odb::dbNet_create $block ${buffer_name}_net]
      $net setSigType CLOCK
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      [$buffer findITerm A] connect $output
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      incr added
    }
    puts [format "clock balance: %s round %d, target %.1f ps, %d leaves early, %d buffers above them, %d beside" \
      $clock $round $target $early [dict size $points] [llength $direct]]
    if {!$early} break
    estimate_parasitics -placement
  }
  puts "clock balance: $clock, $added buffers added"
  return $added
}
