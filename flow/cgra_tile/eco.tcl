# cgra_tile timing ECO on the routed database, in two steps: repair on the extracted parasitics and
# take the wires off every net that the repair touched (ECO_STEP=repair, saved as 5_2_eco_repair), then
# route those nets again and fill (ECO_STEP=detail). The router can stop on a pin without an access
# point (DRT-1231); the make rule then runs the second step again from the saved repair.
source flow/lib/views.tcl
source flow/lib/report.tcl
source flow/cgra_tile/setup.tcl
source flow/cgra_tile/setup_back.tcl
source flow/cgra_tile/back_stage.tcl
source flow/cgra_tile/clock_report.tcl
source flow/cgra_tile/clock_rebalance.tcl

set reports $::env(FLOW_BUILD)/reports
set start [clock seconds]
set ::clock_tree_built 1

# Signal nets with two or more pins and no wire
proc unrouted_nets {block} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  return $unrouted
}

# Sign-off times hold at TT too, and TT can sit below SS, so the ECO works at all three corners.
set eco_corners {slow typical fast}

# Hold repair by a hold cell at each endpoint pin under the margin, on the extracted parasitics: the
# smallest of the kit's hold cells that brings the endpoint to the margin at every corner, or the
# largest, if setup at that endpoint keeps the setup margin at every corner; otherwise the endpoint is
# left and named. Endpoints are taken one at a time, the worst first, and timed again after each cell.
proc pad_hold {margin setup_margin} {
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $::hold_cells
  set padded 0
  set left {}
  for {set round 0} {$round < 200} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max [expr {$margin - 0.001}]]
    set path {}
    foreach candidate $paths {
      set name [get_full_name [get_property $candidate endpoint]]
      if {$name ni $left} {
        set path $candidate
        break
      }
    }
    if {$path eq {}} break
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set before [get_property $path slack]
    set buffer eco_hold_$padded
    # insert_buffer returns the new instance; it appends a number to the names given
    set new [insert_buffer -buffer_cell [lindex $::hold_cells 0] -load_pins $pin -buffer_name $buffer \
      -net_name ${buffer}_net]
    if {[catch {get_full_name $new} buffer]} {
      error "eco: insert_buffer at $name returned '$new', not an instance"
    }
    set inst [get_cells $buffer]
    if {[llength $inst] != 1} {
      error "eco: hold cell $buffer not found after insert_buffer"
    }
    set chosen {}
    foreach cell $::hold_cells {
      replace_cell $inst $cell
      set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
      set setup_paths [find_timing_paths -to $pin -path_delay max]
      set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9}]
      if {$setup < $setup_margin} break
      set chosen [list $cell $hold $setup]
      if {$hold >= $margin} break
    }
    if {$chosen eq {}} {
      remove_buffers [list $inst]
      puts "eco: no hold cell at $name: setup would fall under $setup_margin ps (hold [format %.1f $before] ps)"
      lappend left $name
      continue
    }
    lassign $chosen cell hold setup
    replace_cell $inst $cell
    puts [format "eco: %s at %s, hold %.1f -> %.1f ps, setup %.1f ps" $cell $name $before $hold $setup]
    incr padded
    if {$hold < $margin} {
      lappend left $name
    }
  }
  set_dont_use $::hold_cells
  set_case_analysis 0 [get_ports scan_en]
  puts "eco: $padded hold cells; [llength $left] endpoints left under $margin ps: $left"
}

# Register clock pins whose slew at TT is over the aim get a copy of the cell that drives them, beside that cell
# and with its inputs, so that their clock path keeps its cells and its number of stages, and the copy's own net
# carries the wire to them. Placed at the centre of those pins instead, the copy took the long wire onto the
# leaf's input net, and route_21's first ECO made such pins 40 ps later.
# The aim is sign-off's clock-pin slew limit at TT on ASAP7 (60 ps) less 10 ps. In route_16 two leaves of the
# tree reached registers about 20 um from the rest of their sinks, and six such pins read 80 to 85 ps at TT from
# the detailed route on, so that sign-off's clocks check failed. A buffer of its own behind the leaf, as release
# 1.2 put there, added a stage of 25.7 ps to three registers and made them the latest but 21 (skew_02).
set eco_clock_slew_aim 50

# Clock balance on the extracted wires (clock_rebalance.tcl): clk_core at SS is brought to a latest sink of
# 420 ps within a window of 42 ps, 8.1 and 6.1 ps inside release 1.1's 428.1 and 48.1 ps, which leaves room for
# the route of the resized buffers' nets: in route_21's first ECO, aimed at 423 and 43 ps, the sinks came back
# from the route 3 to 4 ps later almost everywhere (the trunk's net laid again, which the balance now leaves)
# and up to 8 ps later elsewhere. A resize may take setup endpoints down to 5 ps, which the threshold swaps
# below and in the leakage stage keep, and hold endpoints down to 3 ps, which the hold cells below take back.
set eco_clock_aim 420.0
set eco_clock_window 42.0
set eco_clock_passes 8
set eco_clock_setup_margin 5.0
set eco_clock_hold_margin 3.0

proc split_slow_clock_pins {aim file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow [dict create]
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || $inst eq "" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    sta::redirect_string_begin
    report_slews -scenes typical $pin
    set text [sta::redirect_string_end]
    set worst 0.0
    set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {![llength $values]} {
      error "eco: no slew read for [get_full_name $pin] in '$text'"
    }
    foreach value $values {
      set worst [expr {max($worst, $value)}]
    }
    if {$worst > $aim} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
      dict lappend slow [get_full_name $net] [list $pin $worst $inst]
    }
  }
  set handle [open $file w]
  set index 0
  dict for {net entries} $slow {
    set pins {}
    set x 0.0
    set y 0.0
    foreach entry $entries {
      lassign $entry pin worst inst
      lappend pins $pin
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      puts $handle "$net [get_full_name $pin] [format %.1f $worst] ps"
    }
    set x [expr {$x / [llength $entries]}]
    set y [expr {$y / [llength $entries]}]
    set db_net [sta::sta_to_db_net [dict get $nets $net]]
    set output [$db_net getFirstOutput]
    if {$output eq "NULL"} {
      error "eco: clock net $net has no driving cell to copy"
    }
    set driver [$output getInst]
    set copy [odb::dbInst_create $block [$driver getMaster] eco_clock_split_$index]
    set copy_net [odb::dbNet_create $block eco_clock_split_net_$index]
    $copy_net setSigType CLOCK
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    puts "eco: eco_clock_split_$index, a copy of [$driver getName] ([[$driver getMaster] getName]) beside it, for [llength $pins] pins of $net about ([format %.1f $x], [format %.1f $y])"
    incr index
  }
  close $handle
  return $index
}

if {$::env(ECO_STEP) eq "repair"} {
  load_back_stage $::env(FLOW_BUILD)/5_route.odb $eco_corners
  set_dont_use $repair_dont_use
  foreach corner $eco_corners {
    read_spef -corner $corner $::env(FLOW_BUILD)/5_route.spef
  }
  set_routing_layers -signal [join $route_layers -] -clock [join $route_clock_layers -]
  report_slack_table $reports/5_eco_slack_before.rpt $eco_corners
  puts "eco: worst hold before the repair [format %.1f [worst_hold]] ps"

  # Each net's pins, their cells' footprints and places, to find the nets that the repair touches. A
  # footprint is the master without its threshold flavour: ASAP7's L, SL and R cells of one size share
  # their abstract, so a threshold swap keeps every wire, and any other resize takes its nets up.
  proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set list {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set footprint [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] ""]
        lappend list [$inst getName]/[[$iterm getMTerm] getName]@$footprint@[join [$inst getLocation] ,]/[$inst getOrient]
      }
      dict set pins [$net getName] [lsort $list]
    }
    return $pins
  }

  set block [ord::get_db_block]
  remove_fillers
  set before [net_pins $block]

  # clk_core balanced again on the extracted wires (clock_rebalance.tcl), before the global router watches
  # the block, so that every trial is timed on the extracted wires
  set rebalanced [rebalance_clock clk_core slow $eco_clock_aim $eco_clock_window $eco_clock_passes \
    $eco_clock_setup_margin $eco_clock_hold_margin $reports/5_eco_clock_balance.txt]

  # Unchanged cells are locked so that only new and resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $rebalanced} {
      lappend locked $inst
    }
  }
  global_route -start_incremental
  # Each resized buffer is swapped back and forth once, so that the global router takes up its nets.
  foreach name $rebalanced {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set cell [rebalance_cell $name]
    set other [lindex $::clock_rebalance_sizes [expr {[$master getName] eq [lindex $::clock_rebalance_sizes 0] ? 1 : 0}]]
    replace_cell $cell $other
    replace_cell $cell [$master getName]
  }
  set split [split_slow_clock_pins $eco_clock_slew_aim $reports/5_eco_clock_slew.txt]
  puts "eco: $split clock driver copies for register clock pins over [format %.0f $eco_clock_slew_aim] ps at TT"
  # slew and capacitance on the extracted parasitics, capacitance with its margin
  repair_design -cap_margin $eco_cap_margin
  # Hold: each endpoint under the margin gets a hold cell at its pin (pad_hold), aimed 1 ps above the
  # margin, because the new nets are timed without wires: repaired to 5 ps, route_11's copy came back
  # from its route at 4.8 ps (eco_02). repair_timing -hold is not used here: a trial that it takes back
  # leaves the net timed on an estimate and, through the global router's callback, without its wire.
  # On route_13's routed database it changed no cell, yet read the SRAM write enable that it was
  # repairing at +10.6 ps, +1.2 ps on the extracted wires, and the net of that path lost its wire
  # (eco_03); route_10's ECO showed the same.
  pad_hold [expr {$eco_hold_margin + 1}] $repair_setup_margin
  puts "eco: worst hold after the repair [format %.1f [worst_hold]] ps, the new nets without wires"
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # The wires of every net whose pins changed or moved go, so that the router takes them up again.
  set after [net_pins $block]
  set touched 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: $touched nets rerouted"
  global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
  save_stage 5_2_eco_repair

  # Setup is repaired by threshold swaps alone, which keep every wire: any other move on the routed block
  # takes nets up, and an incremental route works every window of the strip, about 20 minutes a pass, and
  # met about 2,000 markers in its first pass for 6 nets in route_08 (3,185 for 490 in route_07).
  # In this session the global router's callback takes the wires of a swapped cell's nets (route_08: one
  # swap, three nets), inside the incremental global route and after it, and stops the session before any
  # global route (signal 11 in grt::GlobalRouter::addDirtyNet). So the repair here only finds the swaps,
  # and they are made on the saved repair in a database of its own, which no router watches.
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
  set swaps {}
  foreach inst [$block getInsts] {
    set was [dict get $masters [$inst getName]]
    set now [[$inst getMaster] getName]
    if {$was eq $now} continue
    if {[regsub {_ASAP7_75t_(L|SL|R)$} $was ""] ne [regsub {_ASAP7_75t_(L|SL|R)$} $now ""]} {
      error "eco: [$inst getName] changed from $was to $now, not a threshold swap"
    }
    lappend swaps [list [$inst getName] $was $now]
  }
  set handle [open $reports/5_eco_swaps.txt w]
  foreach swap $swaps {
    puts $handle [join $swap " "]
  }
  close $handle
  set saved [odb::dbDatabase_create]
  odb::read_db $saved $::env(FLOW_BUILD)/5_2_eco_repair.odb
  set saved_block [[$saved getChip] getBlock]
  set wireless [unrouted_nets $saved_block]
  foreach swap $swaps {
    lassign $swap name was now
    set inst [$saved_block findInst $name]
    set master [$saved findMaster $now]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
      error "eco: the swap of $name to $now failed on the saved repair"
    }
  }
  if {[unrouted_nets $saved_block] != $wireless} {
    error "eco: the threshold swaps left [expr {[unrouted_nets $saved_block] - $wireless}] more nets without wires"
  }
  odb::write_db $saved $::env(FLOW_BUILD)/5_2_eco_repair.odb
  puts "eco: [llength $swaps] threshold swaps; $wireless signal nets without wires"
  report_run $reports/5_eco_repair_run.rpt $start
  exit
}

load_back_stage $::env(FLOW_BUILD)/5_2_eco_repair.odb $eco_corners
set block [ord::get_db_block]
set_routing_layers -signal [join $route_layers -] -clock [join $route_clock_layers -]

# Nets that the router named in DRT-1231 on an earlier attempt (ECO_ACCESS) lose their wires too and
# are routed again along their guides.
# The database keeps brackets in instance names escaped (meta\[1\]), so a name is tried as the router
# wrote it, without escapes and with the brackets escaped.
proc access_net {block token} {
  set token [string trim $token "()'\",.;:"]
  set plain [string map {\\ ""} $token]
  foreach name [lsort -unique [list $token $plain [string map {[ \\[ ] \\]} $plain]]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      return $net
    }
    regsub {^PIN/} $name "" port
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
      return [$bterm getNet]
    }
    set slash [string last / $name]
    if {$slash > 0} {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return NULL
}

set access_nets [dict create]
if {[info exists ::env(ECO_ACCESS)] && [file exists $::env(ECO_ACCESS)]} {
  foreach line [split [read [set handle [open $::env(ECO_ACCESS)]]][close $handle] "\n"] {
    if {![regexp {DRT-1231\]?(.*)$} $line -> text]} continue
    set found 0
    foreach token [split $text] {
      set net [access_net $block $token]
      if {$net eq "NULL" || [$net isSpecial]} continue
      incr found
      dict set access_nets [$net getName] $net
    }
    if {!$found} {
      error "eco: no signal net named in '$line'"
    }
  }
}
if {[dict size $access_nets]} {
  global_route -start_incremental
  dict for {name net} $access_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/5_eco_congestion_access.rpt
}
puts "eco: [dict size $access_nets] more nets rerouted for pin access (DRT-1231)"

# Signal nets with two or more pins and no wire are what the router has to take up. With none (the
# repair changed no net), the routed wires stand and the router is not run: an incremental route still
# works every window of the strip, about 20 minutes a pass (route_07).
set unrouted [unrouted_nets $block]
puts "eco: $unrouted signal nets without wires"
if {$unrouted > 0} {
  clear_clock_ndrs $block
  detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
} else {
  puts "eco: every signal net keeps its routed wires, so the router is not run"
}
filler_placement [concat $decap_cells $fill_cells]
check_placement -verbose
global_connect
save_stage 5_eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/5_eco.spef
foreach corner $eco_corners {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_eco.spef
}
report_slack_table $reports/5_eco_slack.rpt $eco_corners
puts "eco: worst hold [format %.1f [worst_hold]] ps over the corners on the extracted wires, margin $eco_hold_margin ps"
report_timing_summary $reports/5_eco_timing.rpt
report_run $reports/5_eco_run.rpt $start
