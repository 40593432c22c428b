# Clock skew, insertion delay and stream port register spread of a tile database with its tree (openroad)

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set flow_dir [setting FLOW_BUILD build/flow]
set db_file [setting CHECK_CLOCK_DB $flow_dir/6_final.odb]
set sdc_file [setting CHECK_CLOCK_SDC constraints/cgra_tile.func.sdc]
set spef_files [setting CHECK_CLOCK_SPEF ""]

proc fail_inputs {message} {
  puts "FAIL inputs  $message"
  exit 1
}

foreach file [list $db_file $sdc_file {*}$spef_files] {
  if {![file readable $file]} {
    fail_inputs "$file is missing"
  }
}
if {[llength $spef_files] > 2} {
  fail_inputs "CHECK_CLOCK_SPEF names one SPEF for both corners, or the slow one and the fast one"
}

# targets from the plan, ps
set skew_limit 30.0
set insertion_limit 350.0
# While the plan's targets stay missed, a new layout may not read worse than the figures already given to the chip's
# integration for clk_core at SS: release 1.1's (route_14) 48.1 ps of skew, and 428.1 ps of insertion on A0, 429.1 ps
# on B0 (make b0-clock sets CHECK_CLOCK_GIVEN_INSERTION).
set given_skew [setting CHECK_CLOCK_GIVEN_SKEW 48.1]
set given_insertion [setting CHECK_CLOCK_GIVEN_INSERTION 428.1]
set port_limit 30.0
set target_clock clk_core
set target_corner slow
set clocks {clk_core clk_noc}
set corners {slow fast}

# The check runs on one thread whatever the flow uses.
set ::env(FLOW_THREADS) 1
source flow/lib/views.tcl
source flow/cgra_tile/setup.tcl
source flow/cgra_tile/setup_back.tcl

# views, database, constraints and parasitics
if {[catch {
  read_views $back_vts
  read_db $db_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
} message]} {
  fail_inputs "cannot load $db_file with $sdc_file: $message"
}
puts "database     $db_file"
puts "constraints  $sdc_file, read with clock_tree_built set"
if {[llength $spef_files]} {
  foreach corner $corners spef [lrange [concat $spef_files $spef_files] 0 1] {
    if {[catch {read_spef -corner $corner $spef} message]} {
      fail_inputs "cannot read $spef: $message"
    }
    puts "parasitics   $corner from $spef"
  }
} else {
  set_parasitics
  estimate_parasitics -placement
  puts "parasitics   estimated from placement, no SPEF given"
}

set failures 0
proc result {key passed figure limit {context ""}} {
  puts [format "%-4s %-28s %-16s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $key $figure $limit $context]
  if {!$passed} { incr ::failures }
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc liberty_cell {master} {
  if {![dict exists $::liberty_cells $master]} {
    dict set ::liberty_cells $master [lindex [get_lib_cells -quiet */$master] 0]
  }
  return [dict get $::liberty_cells $master]
}
set liberty_cells {}

# Register clock pins by clock
# Flops and macro clock pins are the sinks. Clock gates are no registers in OpenSTA, so they are not here.
set register_cells {}
set macro_masters {}
set macro_pins {}
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    fail_inputs "$sdc_file defines no clock $clock"
  }
  set sinks($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    dict set sinks($clock) [get_full_name $pin] $pin
    dict set register_cells [get_full_name $cell] [list $clock [get_full_name $pin]]
    set master [get_property $cell ref_name]
    if {![dict exists $macro_masters $master]} {
      dict set macro_masters $master [[[ord::get_db] findMaster $master] isBlock]
    }
    dict set macro_pins [get_full_name $pin] [dict get $macro_masters $master]
  }
}

# Clock networks from the ports
# Every load on the way is a buffer or inverter of the tree, a register clock pin, or a clock gate (or
# other logic) that the clock passes. A buffer whose output drives nothing is a dummy load of the tree.
set block [ord::get_db_block]
foreach clock $clocks {
  set tree($clock) [dict create buffers 0 dummies 0 reached 0 unbuffered 0 depth 0 fanout 0 gates {} drivers {} other 0]
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail_inputs "no net on the port $clock"
  }
  dict lappend tree($clock) drivers $clock
  set queue [list [list [$port getNet] 0 0]]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net buffered depth
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr fanout
      set inst [$iterm getInst]
      set inst_name [plain [$inst getName]]
      set pin_name $inst_name/[[$iterm getMTerm] getName]
      if {[dict exists $sinks($clock) $pin_name]} {
        dict incr tree($clock) reached
        if {!$buffered} { dict incr tree($clock) unbuffered }
        if {$depth > [dict get $tree($clock) depth]} { dict set tree($clock) depth $depth }
        continue
      }
      if {[dict exists $register_cells $inst_name]} {
        dict incr tree($clock) other
        continue
      }
      set master [[$inst getMaster] getName]
      set cell [liberty_cell $master]
      if {$cell eq ""} {
        fail_inputs "no Liberty for $master ($inst_name on the $clock network)"
      }
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
          lappend outputs [$output getNet]
          dict lappend tree($clock) drivers $inst_name/[[$output getMTerm] getName]
        }
      }
      if {[$cell is_buffer] || [$cell is_inverter]} {
        if {![llength $outputs]} {
          dict incr tree($clock) dummies
          continue
        }
        dict incr tree($clock) buffers
        foreach output $outputs { lappend queue [list $output 1 [expr {$depth + 1}]] }
      } else {
        dict lappend tree($clock) gates $pin_name
        foreach output $outputs { lappend queue [list $output $buffered $depth] }
      }
    }
    if {$fanout > [dict get $tree($clock) fanout]} { dict set tree($clock) fanout $fanout }
  }
}

# Parasitics on the clock nets
# A SPEF of another database leaves nets unannotated, and their wires then count as nothing.
if {[llength $spef_files]} {
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
    fail_inputs "cannot read report_parasitic_annotation:\n$annotation"
  }
  set unannotated {}
  foreach line [split $annotation "\n"] {
    dict set unannotated [string trim $line] 1
  }
  foreach clock $clocks {
    set missing 0
    foreach driver [dict get $tree($clock) drivers] {
      if {[dict exists $unannotated $driver]} { incr missing }
    }
    set annotated($clock) [expr {$missing == 0}]
    result parasitics_$clock $annotated($clock) "$missing unannotated" "0 unannotated" \
      "of [llength [dict get $tree($clock) drivers]] clock net drivers"
  }
} else {
  foreach clock $clocks { set annotated($clock) 1 }
}

# Arrivals
# The arrival of a pin at a corner is midway between its early and late rise arrivals there, so that the
# 5% derates and the Liberty's pin capacitance ranges largely cancel and the figures are the tree's own.
# Clock OCV has its own line in the timing budget.
worst_slack -max
proc latencies {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner name edge kind]} {
        $paths finish
        error "cannot read the path tag '[$path tag]' at [get_full_name $pin]"
      }
      if {$name ne $clock} continue
      if {$kind ne "prop"} {
        $paths finish
        error "$clock is ideal at [get_full_name $pin]"
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]) * 1e12}]
      set key [list $corner $side]
      dict set found $key [expr {[dict exists $found $key] ? [tcl::mathfunc::$side $time [dict get $found $key]] : $time}]
    }
    $paths finish
  }
  set result {}
  foreach corner $::corners {
    if {[dict exists $found [list $corner min]] && [dict exists $found [list $corner max]]} {
      dict set result $corner [expr {([dict get $found [list $corner min]] + [dict get $found [list $corner max]]) / 2.0}]
    }
  }
  return $result
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean]
}

# arrival lists by clock and corner: sinks, macro sinks, gate pins
foreach clock $clocks {
  set measured($clock) 0
  set reasons {}
  if {![get_property [get_clocks $clock] is_propagated]} {
    lappend reasons "ideal in $sdc_file"
  }
  set sink_count [dict size $sinks($clock)]
  set buffers [dict get $tree($clock) buffers]
  set unbuffered [dict get $tree($clock) unbuffered]
  set reached [dict get $tree($clock) reached]
  if {$sink_count == 0} {
    lappend reasons "no register clock pins"
  } elseif {$buffers == 0 || $unbuffered > 0} {
    lappend reasons "no clock tree"
  }
  if {$reached != $sink_count} {
    lappend reasons "$reached of $sink_count sinks traced from the port"
  }
  result propagated_$clock [get_property [get_clocks $clock] is_propagated] \
    [expr {[get_property [get_clocks $clock] is_propagated] ? "propagated" : "ideal"}] propagated
  result clock_tree_$clock [expr {$sink_count > 0 && $buffers > 0 && $unbuffered == 0 && $reached == $sink_count}] \
    "$unbuffered unbuffered" "0 unbuffered" \
    [format "%d sinks, %d traced, %d buffers, %d dummy loads, %d gates, depth %d, largest fanout %d" \
      $sink_count $reached $buffers [dict get $tree($clock) dummies] [llength [dict get $tree($clock) gates]] \
      [dict get $tree($clock) depth] [dict get $tree($clock) fanout]]
  if {!$annotated($clock)} {
    lappend reasons "clock nets without parasitics"
  }
  set unmeasured($clock) [join $reasons ", "]
  if {[llength $reasons]} continue

  foreach corner $corners {
    set arrivals($clock,$corner) {}
    set macro_arrivals($clock,$corner) {}
    set gate_arrivals($clock,$corner) {}
  }
  set missing 0
  dict for {name pin} $sinks($clock) {
    if {[catch {latencies $pin $clock} times]} {
      fail_inputs $times
    }
    if {[dict size $times] != [llength $corners]} {
      incr missing
      continue
    }
    set macro [dict get $macro_pins $name]
    dict for {corner time} $times {
      dict set arrival($clock,$corner) $name $time
      lappend arrivals($clock,$corner) $time
      if {$macro} { lappend macro_arrivals($clock,$corner) $time }
    }
  }
  if {$missing} {
    set unmeasured($clock) "$missing sinks without a clock arrival at both corners"
    continue
  }
  # CHECK_CLOCK_DUMP names a file for each sink's arrivals (clock, pin, corners' times, ps), for diagnosis only
  set dump_file [setting CHECK_CLOCK_DUMP ""]
  if {$dump_file ne ""} {
    set dump [open $dump_file [expr {$clock eq [lindex $clocks 0] ? "w" : "a"}]]
    dict for {name pin} $sinks($clock) {
      puts $dump [join [concat [list $clock $name] [lmap corner $corners {format %.1f [dict get $arrival($clock,$corner) $name]}]] "\t"]
    }
    close $dump
  }
  foreach name [dict get $tree($clock) gates] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [catch {latencies $pin $clock} times] || [dict size $times] != [llength $corners]} {
      fail_inputs "no clock arrival at the gate pin $name"
    }
    dict for {corner time} $times {
      lappend gate_arrivals($clock,$corner) $time
    }
  }
  set measured($clock) 1
}

# Tree figures
puts ""
puts "Register clock pins (flops and macros), rise edge, midway between early and late, ps"
puts [format "%-8s %-6s %6s %8s %8s %8s %10s   %s" clock corner sinks min max skew insertion "macro pins"]
foreach clock $clocks {
  if {!$measured($clock)} {
    puts [format "%-8s not measured: %s" $clock $unmeasured($clock)]
    continue
  }
  foreach corner $corners {
    lassign [spread $arrivals($clock,$corner)] low high
    set macros ""
    if {[llength $macro_arrivals($clock,$corner)]} {
      lassign [spread $macro_arrivals($clock,$corner)] macro_low macro_high
      set macros [format "%d from %.1f to %.1f" [llength $macro_arrivals($clock,$corner)] $macro_low $macro_high]
    }
    puts [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %10.1f   %s" $clock $corner [llength $arrivals($clock,$corner)] \
      $low $high [expr {$high - $low}] $high $macros]
    set figures($clock,$corner) [list $low $high]
  }
}
puts ""
puts "Clock gate pins, left out of the skew, ps"
foreach clock $clocks {
  if {!$measured($clock)} continue
  foreach corner $corners {
    if {![llength $gate_arrivals($clock,$corner)]} {
      puts [format "%-8s %-6s none" $clock $corner]
      continue
    }
    lassign [spread $gate_arrivals($clock,$corner)] low high
    puts [format "%-8s %-6s %6d %8.1f %8.1f" $clock $corner [llength $gate_arrivals($clock,$corner)] $low $high]
  }
}

# Stream port registers
# They are traced from the stream ports through the logic: the registers that the inputs feed and the
# registers that drive the outputs. A clock gate on such a path is no register and is left out.
set stream_inputs {}
set stream_outputs {}
foreach port [get_ports {s_axis_* m_axis_*}] {
  if {[get_property $port direction] eq "input"} {
    lappend stream_inputs $port
  } else {
    lappend stream_outputs $port
  }
}
if {![llength $stream_inputs] || ![llength $stream_outputs]} {
  fail_inputs "no stream ports (s_axis_*, m_axis_*) in $db_file"
}
foreach clock $clocks {
  set port_registers($clock) {}
}
foreach {side cells} [list \
  west [get_fanout -from $stream_inputs -endpoints_only -only_cells -flat] \
  east [get_fanin -to $stream_outputs -startpoints_only -only_cells -flat]] {
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $register_cells $name]} continue
    lassign [dict get $register_cells $name] clock pin_name
    set where $side
    if {[dict exists $port_registers($clock) $pin_name] && [dict get $port_registers($clock) $pin_name] ne $side} {
      set where both
    }
    dict set port_registers($clock) $pin_name $where
  }
}

puts ""
puts "Stream port registers about their mean arrival, ps"
set port_total 0
set port_results {}
foreach clock $clocks {
  set count [dict size $port_registers($clock)]
  incr port_total $count
  if {!$count} {
    puts [format "%-8s no stream port registers" $clock]
    continue
  }
  foreach corner $corners {
    set key port_registers_${clock}_$corner
    if {!$measured($clock)} {
      lappend port_results [list $key 0 "not measured" "within $port_limit ps" $unmeasured($clock)]
      continue
    }
    set values {}
    set by_side [dict create west {} east {} both {}]
    dict for {name side} $port_registers($clock) {
      set time [dict get $arrival($clock,$corner) $name]
      lappend values $time
      dict lappend by_side $side $time
    }
    lassign [spread $values] low high mean
    set sides {}
    dict for {side times} $by_side {
      if {[llength $times]} {
        lassign [spread $times] - - side_mean
        lappend sides [format "%s %d at %.1f" $side [llength $times] $side_mean]
      }
    }
    puts [format "%-8s %-6s %4d registers, mean %7.1f, from %+6.1f to %+6.1f (%s)" $clock $corner $count $mean \
      [expr {$low - $mean}] [expr {$high - $mean}] [join $sides ", "]]
    set deviation [expr {max($mean - $low, $high - $mean)}]
    lappend port_results [list $key [expr {$deviation <= $port_limit}] [format "%.1f ps" $deviation] \
      "within $port_limit ps" "$clock at $corner, $count registers"]
  }
}
if {!$port_total} {
  fail_inputs "no registers found on the stream ports"
}

# Targets
puts ""
if {$measured($target_clock)} {
  lassign $figures($target_clock,$target_corner) low high
  set skew [expr {$high - $low}]
  result clock_skew [expr {$skew <= $skew_limit}] [format "%.1f ps" $skew] "limit $skew_limit ps" "$target_clock at $target_corner"
  result clock_insertion [expr {$high <= $insertion_limit}] [format "%.1f ps" $high] "limit $insertion_limit ps" \
    "$target_clock at $target_corner"
  result clock_skew_given [expr {$skew <= $given_skew}] [format "%.1f ps" $skew] "given $given_skew ps" \
    "$target_clock at $target_corner"
  result clock_insertion_given [expr {$high <= $given_insertion}] [format "%.1f ps" $high] "given $given_insertion ps" \
    "$target_clock at $target_corner"
} else {
  result clock_skew 0 "not measured" "limit $skew_limit ps" $unmeasured($target_clock)
  result clock_insertion 0 "not measured" "limit $insertion_limit ps" $unmeasured($target_clock)
  result clock_skew_given 0 "not measured" "given $given_skew ps" $unmeasured($target_clock)
  result clock_insertion_given 0 "not measured" "given $given_insertion ps" $unmeasured($target_clock)
}
foreach line $port_results {
  result {*}$line
}

exit [expr {$failures ? 1 : 0}]
