# Clock buffer sizing after the tree
# The builder puts its largest buffer on every node and leaf below the clock gates (release 1.0: 1,951
# BUFx12 with a median output slew of 16 ps at SS). Each buffer gets the smallest size whose loads
# still see a slew within the limit at SS, on placement parasitics. Leaves are sized first, then the
# nodes above them, and a last pass sizes up whatever the smaller nodes pushed over the limit.

proc clock_load_slew {inst} {
  set net [[$inst getFirstOutput] getNet]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc clock_drives_registers {inst} {
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DLL|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc size_clock_buffers {leaf_sizes node_sizes slew_limit} {
  set db [ord::get_db]
  set leaf_masters [lmap size $leaf_sizes {$db findMaster $size}]
  set node_masters [lmap size $node_sizes {$db findMaster $size}]
  set leaves {}
  set nodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[clock_drives_registers $inst]} {
      if {[lsearch -exact $leaf_sizes $master] >= 0} { lappend leaves $inst }
    } elseif {[lsearch -exact $node_sizes $master] >= 0} {
      lappend nodes $inst
    }
  }
  set changed 0
  foreach group [list $leaves $nodes] masters [list $leaf_masters $node_masters] {
    foreach inst $group {
      set old [$inst getMaster]
      foreach master $masters {
        $inst swapMaster $master
        if {[clock_load_slew $inst] <= $slew_limit} break
      }
      if {[$inst getMaster] ne $old} { incr changed }
    }
  }
  set raised 0
  foreach group [list $leaves $nodes] masters [list $leaf_masters $node_masters] {
    foreach inst $group {
      set index [lsearch -exact $masters [$inst getMaster]]
      while {[clock_load_slew $inst] > $slew_limit && $index < [llength $masters] - 1} {
        $inst swapMaster [lindex $masters [incr index]]
        incr raised
      }
    }
  }
  set counts [dict create]
  foreach inst [concat $leaves $nodes] {
    dict incr counts [[$inst getMaster] getName]
  }
  puts "clock size: [llength $leaves] leaves and [llength $nodes] nodes, $changed resized, $raised steps up after, now $counts"
}
