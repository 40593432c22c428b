# Clock balancing on the extracted parasitics of the routed block (ECO)
#
# The tree stage balances its leaves on wires estimated from placement. The route then lays clock nets longer
# or shorter than that estimate, and each branch arrives off the balance by its own amount. This step reads the
# clock arrival of every sink of one clock at one corner on the extracted wires and resizes buffers of the tree
# within the LVT buffer family, so that every sink arrives within a window under an aimed latest arrival.
#
# Each pass reads every sink, then plans:
# - sinks later than the aim, the latest first: the buffers on the sink's clock path, from its leaf up to the
#   buffers that the trunk feeds (left out, so that the trunk's net keeps its wire), are tried one and two sizes
#   up, and the shift is read at that sink by the timer on the extracted wires, which a resize keeps. The lowest
#   buffer whose shift brings the sink to the aim is chosen, else the one that moves it most, up to three a sink.
#   A shift may not take any sink below that buffer under the window;
# - sinks earlier than the window, the earliest first, the same way with buffers one and two sizes down, where
#   no sink below may pass the aim and the slew at the buffer's loads stays within clock_rebalance_slew.
# The plan counts the shifts of buffers chosen before on the same path. The pass then makes its resizes and
# reads the endpoints: a resize on the clock path of the start or the end of a setup endpoint now under the
# setup margin, or of a hold endpoint now under the hold margin (or further under it than before the step), at
# any corner loaded, goes back and is not tried again. Passes end when every sink lies in the window or a pass
# chooses nothing.
#
# The arrival of a sink is midway between its early and late rise arrivals at the corner, as the project's
# clock check reads it (scripts/check_clock.tcl). Hold and setup are read with scan_en free, so both modes
# count. Resized cells keep their place; the ECO legalizes them and routes their nets again, so the wires of those
# nets change (route_21's first ECO: sinks below them came up to 32 ps earlier than this step had read them, where
# a net that ran round a macro was laid over it).

set clock_rebalance_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L}
# A smaller buffer may not take the slew at its loads over this at any corner loaded (SS is the worst): with
# slews at SS about 1.3 times those at TT, 60 ps at SS stays under the ECO's 50 ps clock-pin aim at TT.
set clock_rebalance_slew 60.0

# Worst slew at the loads of a buffer, over the corners loaded
proc rebalance_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# A buffer fed by the trunk is not resized: the ECO's route would lay the trunk's net again, without the trunk's
# spacing rule (route_21's first ECO: every sink 3.5 ps later).
proc rebalance_on_trunk {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
  set driver [[$input getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [string match *_trunk_* [[$driver getInst] getName]]}]
}

proc rebalance_arrival {pin clock corner} {
  # the property brings the timing up to date; the path iterator alone does not
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> scene name edge kind]} {
        $paths finish
        error "clock rebalance: cannot read the path tag '[$path tag]' at [get_full_name $pin]"
      }
      if {$name ne $clock || $scene ne $corner} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]) * 1e12}]
      dict set found $side [expr {[dict exists $found $side] ? [tcl::mathfunc::$side $time [dict get $found $side]] : $time}]
    }
    $paths finish
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    error "clock rebalance: no $corner arrival of $clock at [get_full_name $pin]"
  }
  return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}

proc rebalance_cell {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "clock rebalance: no single cell named $name"
  }
  return $cell
}

# Endpoints under a margin over every corner loaded: {endpoint {slack startpoint}}
proc rebalance_endpoints {delay margin} {
  set paths [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  set result [dict create]
  foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $result $name] || [lindex [dict get $result $name] 0] > $slack} {
      dict set result $name [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  return $result
}

# Endpoints under the margin that are new or worse than in the baseline: {endpoint startpoint slack}
proc rebalance_worse {now baseline} {
  set worse {}
  dict for {name entry} $now {
    lassign $entry slack start
    if {![dict exists $baseline $name] || $slack < [lindex [dict get $baseline $name] 0] - 0.05} {
      lappend worse [list $name $start $slack]
    }
  }
  return $worse
}

proc rebalance_clock {clock corner aim window passes setup_margin hold_margin file} {
  set block [ord::get_db_block]
  set sizes $::clock_rebalance_sizes
  unset_case_analysis [get_ports scan_en]

  # sinks, their clock paths, the sinks below each buffer, and the sink of each register
  set chains [dict create]
  set below [dict create]
  set pins [dict create]
  set register_sink [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    dict set pins $name $pin
    dict set register_sink [get_full_name [get_cells -of_objects $pin]] $name
    set chain {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[lsearch -exact $sizes $master] >= 0 && ![string match *_trunk_* [$inst getName]]
          && ![rebalance_on_trunk $inst]} {
        lappend chain [$inst getName]
        dict lappend below [$inst getName] $name
      }
      set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    dict set chains $name $chain
  }
  set floor [expr {$aim - $window}]
  set setup_base [rebalance_endpoints max $setup_margin]
  set hold_base [rebalance_endpoints min $hold_margin]
  set handle [open $file w]
  puts $handle "clock rebalance: $clock at $corner, aim $aim ps, window $window ps; [dict size $setup_base] setup endpoints under $setup_margin ps and [dict size $hold_base] hold endpoints under $hold_margin ps before"

  set original [dict create]
  set banned [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set arrival [dict create]
    dict for {name pin} $pins {
      dict set arrival $name [rebalance_arrival $pin $clock $corner]
    }
    set values [dict values $arrival]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$pass == 1} {
      set start_low $low
      set start_high $high
    }
    set late {}
    set early {}
    dict for {name time} $arrival {
      if {$time > $aim} { lappend late [list $name $time] }
      if {$time < $floor} { lappend early [list $name $time] }
    }
    set line [format "pass %d: %.1f to %.1f ps, %d sinks over the aim, %d under the window" $pass $low $high \
      [llength $late] [llength $early]]
    puts $handle $line
    puts "clock rebalance: $line"
    flush $handle
    if {![llength $late] && ![llength $early]} break

    # the plan: shift of each sink so far (earlier is positive), buffers chosen, shifts tried
    set planned [dict create]
    set chosen [dict create]
    set tried [dict create]
    set bounds [dict create]
    foreach side {late early} list [list [lsort -real -decreasing -index 1 $late] [lsort -real -increasing -index 1 $early]] {
      set sign [expr {$side eq "late" ? 1 : -1}]
      foreach entry $list {
        lassign $entry sink time
        set pin [dict get $pins $sink]
        for {set pick 0} {$pick < 3} {incr pick} {
          set now [expr {$time - ([dict exists $planned $sink] ? [dict get $planned $sink] : 0.0)}]
          set need [expr {$side eq "late" ? $now - $aim : $floor - $now}]
          if {$need <= 0} break
          set best ""
          foreach inst_name [dict get $chains $sink] {
            if {[dict exists $chosen $inst_name]} continue
            set inst [$block findInst $inst_name]
            set master [[$inst getMaster] getName]
            set index [lsearch -exact $sizes $master]
            if {![dict exists $bounds $inst_name]} {
              set times {}
              foreach other [dict get $below $inst_name] {
                lappend times [expr {[dict get $arrival $other] - ([dict exists $planned $other] ? [dict get $planned $other] : 0.0)}]
              }
              dict set bounds $inst_name [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
            }
            lassign [dict get $bounds $inst_name] low high
            foreach step {1 2} {
              set position [expr {$index + $sign * $step}]
              if {$position < 0 || $position >= [llength $sizes]} continue
              set new [lindex $sizes $position]
              if {[dict exists $banned "$inst_name $new"]} continue
              if {![dict exists $tried "$inst_name $new"]} {
                replace_cell [rebalance_cell $inst_name] $new
                set moved [expr {$time - [rebalance_arrival $pin $clock $corner]}]
                set slew [rebalance_load_slew $inst]
                replace_cell [rebalance_cell $inst_name] $master
                dict set tried "$inst_name $new" [list [expr {$sign * $moved}] $slew]
              }
              lassign [dict get $tried "$inst_name $new"] shift slew
              if {$shift < 0.3} continue
              if {$side eq "late" && $low - $shift < $floor} continue
              if {$side eq "early" && ($high + $shift > $aim || $slew > $::clock_rebalance_slew)} continue
              if {$best eq "" || ([lindex $best 2] < $need && $shift > [lindex $best 2])} {
                set best [list $inst_name $new $shift $master]
              }
            }
            if {$best ne "" && [lindex $best 2] >= $need} break
          }
          if {$best eq ""} break
          lassign $best inst_name new shift master
          dict set chosen $inst_name [list $new $master $shift $side $sink]
          foreach other [dict get $below $inst_name] {
            dict set planned $other [expr {([dict exists $planned $other] ? [dict get $planned $other] : 0.0) + $sign * $shift}]
          }
          set bounds [dict create]
        }
      }
    }
    if {![dict size $chosen]} break

    # the resizes, then the endpoints
    dict for {inst_name entry} $chosen {
      lassign $entry new master shift side sink
      replace_cell [rebalance_cell $inst_name] $new
    }
    for {set check 0} {$check < 8 && [dict size $chosen]} {incr check} {
      set worse [concat [rebalance_worse [rebalance_endpoints max $setup_margin] $setup_base] \
        [rebalance_worse [rebalance_endpoints min $hold_margin] $hold_base]]
      if {![llength $worse]} break
      set culprits [dict create]
      foreach item $worse {
        lassign $item endpoint start slack
        set found 0
        foreach pin [list $start $endpoint] {
          set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
          if {![dict exists $register_sink $cell]} continue
          foreach inst_name [dict get $chains [dict get $register_sink $cell]] {
            if {[dict exists $chosen $inst_name]} {
              dict set culprits $inst_name $item
              set found 1
            }
          }
        }
        if {!$found} {
          puts $handle [format "  %s (from %s) at %.1f ps, on no resized path" $endpoint $start $slack]
        }
      }
      if {![dict size $culprits]} break
      dict for {inst_name item} $culprits {
        lassign [dict get $chosen $inst_name] new master shift side sink
        replace_cell [rebalance_cell $inst_name] $master
        dict set banned "$inst_name $new" 1
        dict unset chosen $inst_name
        puts $handle [format "  back: %s %s -> %s (%.1f ps, %s), %s at %.1f ps" $inst_name $master $new $shift $side \
          [lindex $item 0] [lindex $item 2]]
      }
    }
    dict for {inst_name entry} $chosen {
      lassign $entry new master shift side sink
      if {![dict exists $original $inst_name]} { dict set original $inst_name $master }
      puts $handle [format "  %s %s -> %s, %.1f ps %s at %s" $inst_name $master $new $shift \
        [expr {$side eq "late" ? "earlier" : "later"}] $sink]
    }
    puts $handle "pass $pass: [dict size $chosen] resizes kept"
    flush $handle
    if {![dict size $chosen]} break
  }

  # every sink read again at the end
  set values {}
  dict for {name pin} $pins {
    lappend values [rebalance_arrival $pin $clock $corner]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set resized {}
  dict for {inst_name master} $original {
    if {[[[$block findInst $inst_name] getMaster] getName] ne $master} { lappend resized $inst_name }
  }
  set line [format "clock rebalance: %s at %s, %d buffers resized; %.1f to %.1f ps (%.1f), before %.1f to %.1f ps (%.1f)" \
    $clock $corner [llength $resized] $low $high [expr {$high - $low}] $start_low $start_high [expr {$start_high - $start_low}]]
  puts $handle $line
  close $handle
  puts $line
  set_case_analysis 0 [get_ports scan_en]
  return $resized
}
