# Leaf balancing after the tree
# The builder leaves the registers behind clock gates up to 120 ps ahead of the ungated ones. Each leaf net
# whose registers arrive early at SS gets delay buffers in front of its driver, until its mean lies within
# the tolerance of a high quantile of the leaf means. Needs the tree built, constraints read with propagated clocks,
# and placement parasitics.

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
    set early 0
    dict for {driver mean} $means {
      if {$mean >= $target - $tolerance} continue
      incr early
      # one buffer in front of the driver's clock input per round
      set inst [$block findInst $driver]
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      if {$input eq "NULL"} {
        error "clock balance: no clock input on $driver"
      }
      set parent [$input getNet]
      set name clock_balance_${clock}_$added
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      $input disconnect
      $input connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      incr added
    }
    puts [format "clock balance: %s round %d, target %.1f ps, %d leaves early" $clock $round $target $early]
    if {!$early} break
    estimate_parasitics -placement
  }
  puts "clock balance: $clock, $added buffers added"
  return $added
}
