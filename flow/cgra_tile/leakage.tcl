# cgra_tile leakage recovery on the routed database: threshold swaps that keep every wire
source flow/lib/views.tcl
source flow/lib/report.tcl
source flow/cgra_tile/setup.tcl
source flow/cgra_tile/setup_back.tcl
source flow/cgra_tile/back_stage.tcl

set reports $::env(FLOW_BUILD)/reports
set start [clock seconds]
set ::clock_tree_built 1
set corners {slow typical fast}

# The shift mode gets a session of its own on the saved result, since a session holds one SDC.
if {[info exists ::env(LEAKAGE_STEP)] && $::env(LEAKAGE_STEP) eq "shift"} {
  load_back_stage $::env(FLOW_BUILD)/5_leakage.odb $corners
  foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_BUILD)/5_4_clock.spef
  }
  report_slack_table $reports/5_leakage_shift_slack.rpt $corners
  set worst [find_timing_paths -path_delay max -scenes slow -group_path_count 1]
  set setup [get_property [lindex $worst 0] slack]
  puts [format "leakage: shift mode setup %.1f ps at SS, hold %.1f ps over the corners" $setup [worst_hold]]
  if {$setup < $leakage_setup_margin} {
    error "leakage: shift mode setup at SS is below the $leakage_setup_margin ps margin"
  }
  exit
}

load_back_stage $::env(FLOW_BUILD)/5_4_clock.odb $corners
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_4_clock.spef
}
set db [ord::get_db]
set block [ord::get_db_block]
if {[$db findLib [file rootname [file tail [cell_lef R]]]] eq "NULL"} {
  read_lef [cell_lef R]
}

# Standard-cell leakage at SS, mW
proc cell_leakage {} {
  set power [sta::design_power [sta::find_scene slow]]
  return [expr {1e3 * ([lindex $power 2] - [lindex $power 18])}]
}

# Worst path of each setup endpoint at SS, or each hold endpoint at every corner, inside the margin
proc endpoints_below {delay margin} {
  set scenes [expr {$delay eq "max" ? "slow" : $::corners}]
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
      dict set worst $pin [list $slack $path]
    }
  }
  return $worst
}

proc violators {file} {
  sta::redirect_file_begin $file
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Setup at SS on the extracted wires of the ECO and the clock stage after it (clock_trim.tcl) first. The ECO picks its threshold swaps before its route, with the
# new and resized cells' nets timed without wires, so an endpoint can come back from that route under zero
# (route_21: -2.3 and -4.7 ps at one register whose clock the ECO's clock balance had moved earlier). Such
# endpoints are brought to the margin here by swaps down (L to SL), which keep every wire; the recovery below then
# works from the repaired database.
set leakage_setup_repair_margin 2.0
# the worst path of each group at SS, the least of them
proc worst_setup_slow {} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set worst_setup [worst_setup_slow]
puts [format "leakage: setup %.1f ps at SS on the ECO's extracted wires" $worst_setup]
set handle [open $reports/5_leakage_setup_swaps.txt w]
if {$worst_setup < 0} {
  # The logic cells on each path under the margin go from L to SL, by the database's own swap: the resizer's
  # threshold swap stopped this session with signal 11 inside dbInst::swapMaster (route_21). Flops, clock gates,
  # clock cells and spares keep their flavour, as below.
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      dict set clock_nets [[$iterm getInst] getName] 1
    }
  }
  set repaired 0
  for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $leakage_setup_repair_margin]
    set swapped_now 0
    foreach path $paths {
      foreach pin [[$path path] pins] {
        if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} continue
        if {[$master isSequential] || [regexp {^(TAPCELL|FILLER|DECAP|TIE|ICG|SDF|DFF|DHL|DLL|ASYNC)} $base]} continue
        if {[string match spare_* [$inst getName]] || [dict exists $clock_nets [$inst getName]]} continue
        set to [$db findMaster ${base}_ASAP7_75t_SL]
        if {$to eq "NULL" || [$to getWidth] != [$master getWidth]} continue
        if {![$inst swapMaster $to]} {
          error "leakage: the swap of [$inst getName] to [$to getName] failed"
        }
        puts $handle "[$inst getName] [$master getName] [$to getName]"
        incr swapped_now
      }
    }
    incr repaired $swapped_now
    set worst_setup [worst_setup_slow]
    puts [format "leakage: setup repair round %d, %d swaps, setup %.1f ps at SS" $round $swapped_now $worst_setup]
    if {!$swapped_now || $worst_setup >= $leakage_setup_repair_margin} break
  }
  puts [format "leakage: %d threshold swaps for setup, setup %.1f ps at SS" $repaired $worst_setup]
  if {$worst_setup < 0} {
    error "leakage: setup at SS stays under zero after the threshold swaps"
  }
}
close $handle

set before_leakage [cell_leakage]
set before_violators [violators $reports/5_leakage_violators_before.rpt]
report_slack_table $reports/5_leakage_slack_before.rpt $corners
set before_setup [endpoints_below max $leakage_setup_margin]
# Hold is checked with scan_en free, as in repair_hold, so that the shift paths count. The case goes back
# only after the paths are read, since a change of case frees them.
unset_case_analysis [get_ports scan_en]
set before_hold [endpoints_below min $leakage_hold_margin]
set_case_analysis 0 [get_ports scan_en]

# candidates
# Clock tree cells, dummy loads, flops, clock gates and spares keep their masters. A spare that B0 takes
# must be as fast as when its cones were planned, and the tree was balanced with its own cells.
set clock_cells [dict create]
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    dict set clock_cells [[$iterm getInst] getName] 1
  }
}
set candidates {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} continue
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIE|ICG|SDF|DFF|DHL|DLL|ASYNC)} $base]} continue
  if {[lsearch -exact [lmap pattern $leakage_keep {string match $pattern $base}] 1] >= 0} continue
  if {[string match spare_* [$inst getName]] || [dict exists $clock_cells [$inst getName]]} continue
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $slack} {
      set slack $value
    }
  }
  if {$slack >= $leakage_setup_margin} {
    lappend candidates [list $inst $base $vt]
  }
}
puts "leakage: [llength $candidates] candidates with $leakage_setup_margin ps of setup or more at SS"

# The next flavour up must have the same abstract: size, pin shapes, and obstructions on the routing
# and cut layers. Only the threshold implant differs.
proc box_list {boxes} {
  set list {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend list [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $list]
}

proc abstract {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [box_list $boxes]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins] [box_list [$master getObstructions]]]
}

set next {SL L L R}
set swapped [dict create]
set checked [dict create]
foreach candidate $candidates {
  lassign $candidate inst base vt
  set from [$inst getMaster]
  set to [$db findMaster ${base}_ASAP7_75t_[dict get $next $vt]]
  if {$to eq "NULL"} continue
  if {![dict exists $checked [$to getName]]} {
    if {[abstract $from] ne [abstract $to]} {
      error "leakage: [$from getName] and [$to getName] differ in their abstracts"
    }
    dict set checked [$to getName] 1
  }
  if {![$inst swapMaster $to]} {
    error "leakage: the swap of [$inst getName] to [$to getName] failed"
  }
  dict set swapped [$inst getName] [list $inst $from]
}
puts "leakage: [dict size $swapped] cells swapped up a flavour, [dict size $checked] masters checked"

# The swapped cells to take back for a path: its own, else the swapped loads of its nets. Paths are
# read before any swap is undone, since the next timing update frees them.
proc swapped_name {cell} {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || $inst eq ""} {
    return ""
  }
  set name [$inst getName]
  return [expr {[dict exists $::swapped $name] ? $name : ""}]
}

proc path_swaps {path} {
  set own {}
  set loads {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    set name [swapped_name $cell]
    if {$name ne ""} {
      lappend own $name
    }
    if {[get_property $pin direction] eq "output"} {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set name [swapped_name [get_cells -of_objects $load]]
        if {$name ne ""} {
          lappend loads $name
        }
      }
    }
  }
  return [expr {[llength $own] ? $own : $loads}]
}

proc undo {names} {
  set undone 0
  foreach name [lsort -unique $names] {
    if {![dict exists $::swapped $name]} continue
    lassign [dict get $::swapped $name] inst master
    $inst swapMaster $master
    dict unset ::swapped $name
    incr undone
  }
  return $undone
}

# An endpoint may lose slack only down to the margin, and one already below it may lose none.
proc failing {now before margin} {
  set paths {}
  dict for {pin entry} $now {
    set floor $margin
    if {[dict exists $before $pin]} {
      set floor [expr {min($margin, [lindex [dict get $before $pin] 0])}]
    }
    if {[lindex $entry 0] < $floor - 0.01} {
      lappend paths [lindex $entry 1]
    }
  }
  return $paths
}

for {set round 1} {$round <= 30} {incr round} {
  set names {}
  set setup_failing [failing [endpoints_below max $leakage_setup_margin] $before_setup $leakage_setup_margin]
  set setup_pins {}
  foreach path $setup_failing {
    lappend setup_pins [get_full_name [get_property $path endpoint]]
    lappend names {*}[path_swaps $path]
  }
  set undone [undo $names]

  # An endpoint whose worst path holds no swapped cell and no swapped load gets its whole fan-in back.
  if {$undone == 0 && [llength $setup_pins]} {
    foreach name $setup_pins {
      puts "leakage: $name keeps failing, its fan-in goes back"
      foreach cell [get_fanin -to [sta::find_pin $name] -flat -only_cells -levels 40] {
        lappend names [swapped_name $cell]
      }
    }
    set undone [undo $names]
  }

  set names {}
  unset_case_analysis [get_ports scan_en]
  set hold_failing [failing [endpoints_below min $leakage_hold_margin] $before_hold $leakage_hold_margin]
  foreach path $hold_failing {
    lappend names {*}[path_swaps $path]
  }
  set_case_analysis 0 [get_ports scan_en]
  incr undone [undo $names]

  # Slew and capacitance are judged on the drivers: a swapped driver of a net over its limit goes back.
  set names {}
  set counts [violators $reports/5_leakage_violators.rpt]
  if {[lindex $counts 0] > [lindex $before_violators 0] || [lindex $counts 1] > [lindex $before_violators 1]} {
    foreach line [split [read [set handle [open $reports/5_leakage_violators.rpt]]][close $handle] "\n"] {
      if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line -> name]} continue
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "leakage: no pin $name from the slew and capacitance report"
      }
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend names [swapped_name [get_cells -of_objects $driver]]
      }
    }
  }
  incr undone [undo $names]
  puts "leakage: round $round, [llength $setup_failing] setup and [llength $hold_failing] hold endpoints\
    below their floor, slew and capacitance violators $counts, $undone swaps undone"
  if {$undone == 0} break
}
if {[llength $setup_failing] || [llength $hold_failing] || [lindex $counts 0] > [lindex $before_violators 0]
    || [lindex $counts 1] > [lindex $before_violators 1]} {
  error "leakage: the swaps still break setup, hold, slew or capacitance after $round rounds"
}

# swaps by flavour
set flavours [dict create SL_to_L 0 L_to_R 0]
set handle [open $reports/5_leakage_swaps.txt w]
dict for {name entry} $swapped {
  lassign $entry inst master
  set now [[$inst getMaster] getName]
  dict incr flavours [expr {[string match *_SL [$master getName]] ? "SL_to_L" : "L_to_R"}]
  puts $handle "$name [$master getName] $now"
}
close $handle

# Fillers follow the implant of the cells beside them, so the fill is placed again.
remove_fillers
filler_placement [concat $decap_cells $fill_cells]
check_placement -verbose
global_connect
save_stage 5_leakage

set after_leakage [cell_leakage]
set after_violators [violators $reports/5_leakage_violators.rpt]
report_slack_table $reports/5_leakage_slack.rpt $corners
set handle [open $reports/5_leakage.rpt w]
puts $handle [format "swaps: %d SL to L, %d L to R" [dict get $flavours SL_to_L] [dict get $flavours L_to_R]]
puts $handle [format "standard-cell leakage at SS: %.3f mW before, %.3f mW after" $before_leakage $after_leakage]
puts $handle "slew and capacitance violators: $before_violators before, $after_violators after"
puts $handle [format "hold: %.1f ps over the corners" [worst_hold]]
close $handle
puts [read [set handle [open $reports/5_leakage.rpt]]][close $handle]
report_vt_share $reports/5_leakage_vt.rpt
report_run $reports/5_leakage_run.rpt $start
