# Loading and reports of the back-end stages

# Liberty is read before the database so that every cell links to its abstract. The database must
# already hold the SLVT abstracts (flow/cgra_tile/add_slvt.tcl adds them ahead of the clock tree stage).
proc load_back_stage {db_file {corners {slow fast}}} {
  load_stage $::back_vts $db_file $corners
  if {[[ord::get_db] findLib [file rootname [file tail [cell_lef SL]]]] eq "NULL"} {
    error "$db_file has no SLVT abstracts"
  }
}

# Worst and total negative slack, setup and hold, per clock and corner
proc report_slack_table {file {corners {slow fast}}} {
  set handle [open $file w]
  puts $handle [format "%-8s %-7s %-5s %9s %11s %8s" clock corner check WNS_ps TNS_ps failing]
  foreach clock {clk_core clk_noc} {
    foreach corner $corners {
      foreach {check delay} {setup max hold min} {
        set worst [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 1]
        set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "nan"}]
        set failing [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $failing {
          set tns [expr {$tns + [get_property $path slack]}]
        }
        puts $handle [format "%-8s %-7s %-5s %9.1f %11.1f %8d" $clock $corner $check $wns $tns [llength $failing]]
      }
    }
  }
  close $handle
  puts [read [set handle [open $file]]][close $handle]
}

# Share of SLVT among the logic cells, by count and area
proc report_vt_share {file} {
  set counts [dict create L 0 SL 0 R 0]
  set areas [dict create L 0.0 SL 0.0 R 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} continue
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + double([$master getWidth]) * [$master getHeight]}]
  }
  set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
  set area [expr {[dict get $areas L] + [dict get $areas SL] + [dict get $areas R]}]
  set line [format "SLVT %d of %d cells (%.1f%%), %.1f%% of their area; RVT %d" \
    [dict get $counts SL] $total [expr {100.0 * [dict get $counts SL] / $total}] \
    [expr {100.0 * [dict get $areas SL] / $area}] [dict get $counts R]]
  set handle [open $file w]
  puts $handle $line
  close $handle
  puts $line
  if {100.0 * [dict get $counts SL] / $total > $::repair_vt_limit} {
    puts "WARNING: SLVT share above $::repair_vt_limit%"
  }
}

# Run time and peak memory of the session
proc report_run {file start} {
  set peak unknown
  set handle [open /proc/self/status]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^VmHWM:\s+(\d+)\s+kB} $line -> kb]} {
      set peak [format "%.1f GB" [expr {$kb / 1048576.0}]]
    }
  }
  close $handle
  set line [format "run %.1f min, peak memory %s, instances %d" \
    [expr {([clock seconds] - $start) / 60.0}] $peak [llength [[ord::get_db_block] getInsts]]]
  set handle [open $file w]
  puts $handle $line
  close $handle
  puts $line
}

# Hold repair at both corners. The functional SDC holds scan_en at 0, which leaves the shift paths
# from each flop to the next scan input without a hold check, so the case is lifted meanwhile. A repair
# that runs out of buffers leaves its misses to the reports rather than stopping the stage.
proc repair_hold {margin buffer_percent {setup_margin 0}} {
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $::hold_cells
  if {[catch {repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent $buffer_percent \
    -verbose} message]} {
    puts "WARNING: hold repair stopped: $message"
  }
  set_dont_use $::hold_cells
  set_case_analysis 0 [get_ports scan_en]
}

# Worst hold slack over both corners and clocks, in ps, with the shift paths checked as in repair_hold
# The slack is read before the case is set again, which frees the paths found.
proc worst_hold {} {
  unset_case_analysis [get_ports scan_en]
  set paths [find_timing_paths -path_delay min -group_path_count 1]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  set_case_analysis 0 [get_ports scan_en]
  if {$worst eq "none"} {
    error "worst_hold: no hold path found"
  }
  return $worst
}

# The non-default rules of the clock nets come off before a route on a routed database. Read back, the
# router held them at M1 and M2 where the clock nets reach their pins: one pass on route_08's routed
# database with no change found 2,855 markers, 2,848 on clock nets, and with the rules off it found 0 in
# 6 minutes with the wire length unchanged (drt_01). The wires stay as routed under the rules, and signoff
# holds these nets to the LEF's spacing.
proc clear_clock_ndrs {block} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "non-default rules taken off $cleared nets before the route"
}
