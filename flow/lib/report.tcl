# Reports shared by the stages

proc report_area {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind tap
    } elseif {[regexp {^(DFF|SDF|ICG|ASYNC)} [$master getName]]} {
      set kind [regsub {x\d.*$} [$master getName] ""]
    } else {
      set kind [regsub {^.*_ASAP7_75t_} [$master getName] "vt_"]
    }
    dict incr counts $kind
  }
  set handle [open $file w]
  puts $handle [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  puts $handle "instances [llength [$block getInsts]]"
  dict for {kind count} $counts {
    puts $handle [format "  %-12s %d" $kind $count]
  }
  set design_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [format "utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * $design_area / ([$core dx] * double([$core dy]))}]]
  puts $handle $utilization
  close $handle
  return $utilization
}

# Worst and total negative setup slack per clock at the slow corner, then
# the worst paths of each clock
proc report_timing_summary {file} {
  set handle [open $file w]
  set summary {}
  set clocks {}
  foreach clock [get_clocks *] {
    lappend clocks [get_name $clock]
  }
  foreach clock [lsort $clocks] {
    set worst [find_timing_paths -path_group $clock -path_delay max -scenes slow -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    set failing [find_timing_paths -path_group $clock -path_delay max -scenes slow \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set line [format "%-9s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
      $clock $wns $tns [llength $failing]]
    puts $handle $line
    lappend summary $line
  }
  close $handle
  foreach clock [lsort $clocks] {
    report_checks -path_group $clock -path_delay max -scenes slow -group_path_count 5 \
      -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $file
  }
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $file
  return $summary
}

# Global routing as the congestion estimate; the database is not saved after it
# The clock and scan enable nets (over 10,000 pins each before their trees
# are built) are left out: they took most of the router's time and their
# final wiring comes from the clock and scan buffering stages.
proc report_congestion {file} {
  set_routing_layers -signal [join $::route_layers -] -clock [join $::route_clock_layers -]
  set_global_routing_layer_adjustment [join $::route_layers -] $::route_adjustment
  tee -variable log -quiet [list global_route -allow_congestion -skip_large_fanout_nets 1000 \
    -congestion_report_file $file.markers -verbose]
  set handle [open $file w]
  puts $handle $log
  close $handle
  set total [lsearch -inline -regexp [split $log "\n"] {^\s*Total\s}]
  return "global route congestion: [regsub -all {\s+} [string trim $total] { }]"
}
