# Stepping B0: the patch on placed spares of A0's final database, metal-only, then its own final views
source flow/lib/views.tcl
source flow/lib/report.tcl
source flow/cgra_tile/setup.tcl
source flow/cgra_tile/setup_back.tcl
source flow/cgra_tile/back_stage.tcl
source flow/cgra_tile/clock_report.tcl

set out $::env(B0_BUILD)
set reports $out/reports
file mkdir $reports
set start [clock seconds]
set ::clock_tree_built 1

load_back_stage $::env(B0_A0_DB)
set block [ord::get_db_block]

# router markers that the last detailed route stored in a database, or -1 when it stored none
proc router_violations {block} {
  foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "DRC"} {
      return [$category getMarkerCount]
    }
  }
  return -1
}

# The ECO's route takes up only the touched nets when A0 is routed clean. On a database that still holds
# router violations it would work on the whole block for hours, so it stops here unless DRT_END_ITERATION
# bounds the route or B0_DETAIL_ROUTE=0 skips it.
set detail_route [expr {!([info exists ::env(B0_DETAIL_ROUTE)] && $::env(B0_DETAIL_ROUTE) eq "0")}]
set a0_violations [router_violations $block]
if {$a0_violations < 0} {
  puts "b0_eco: A0's database holds no router markers, so it is taken as routed clean"
} else {
  puts "b0_eco: A0's database holds $a0_violations router violations"
}
if {$detail_route && $a0_violations > 0 && ![info exists ::env(DRT_END_ITERATION)]} {
  error "b0_eco: A0 holds $a0_violations router violations, and a detailed route would rework the whole block"
}
set_routing_layers -signal [join $route_layers -] -clock [join $route_clock_layers -]
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# names as the netlist writes them
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [string map {\\ ""} [$net getName]] $net
}
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [string map {\\ ""} [$inst getName]] $inst
}
set touched [dict create]
set new_nets 0

proc find_inst {name} {
  if {![dict exists $::insts $name]} { error "b0_eco: no instance $name" }
  return [dict get $::insts $name]
}

# A net of the edits: an A0 net by name, a new net, or the output of a spare flop.
proc edit_net {spec} {
  lassign $spec kind name pin
  switch $kind {
    net {
      if {![dict exists $::nets $name]} { error "b0_eco: no net $name" }
      return [dict get $::nets $name]
    }
    new {
      if {![dict exists $::nets $name]} {
        dict set ::nets $name [odb::dbNet_create $::block $name]
        incr ::new_nets
      }
      return [dict get $::nets $name]
    }
    flop {
      set iterm [[find_inst $name] findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block ${name}_$pin]
        $iterm connect $net
        dict set ::nets ${name}_$pin $net
      }
      return [$iterm getNet]
    }
  }
  error "b0_eco: unknown net kind $kind"
}

# Spares and their tie nets are dont_touch, which odb keeps while it is set, so it is lifted for the edit
# and put back on the tie nets.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "b0_eco: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend ::held_nets $old
    }
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

proc b0_gate {name master pins} {
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} { error "b0_eco: $name is a [[$inst getMaster] getName], not a $master" }
  $inst setDoNotTouch 0
  foreach {pin spec} $pins {
    connect_pin $inst $pin [edit_net $spec]
  }
  lappend ::used $name
}

proc b0_rewire {name pin spec} {
  set inst [find_inst $name]
  set old [[$inst findITerm $pin] getNet]
  connect_pin $inst $pin [edit_net $spec]
  lappend ::rewired [list $name $pin [$old getName]]
}

# edits
# Unchanged wires stay, so global route is opened incrementally before any connection changes.
global_route -start_incremental
set used {}
set rewired {}
set held_nets {}
source $out/b0_edits.tcl
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}
set spare_flops 0
foreach line [split [read [set handle [open $out/b0_edits.tcl]]][close $handle] "\n"] {
  if {[regexp {^b0_rewire \{(spare_\d+_SDFHx1_\d+)\}} $line -> flop]} {
    lappend used $flop
    incr spare_flops
  }
}

# A gate whose output lost every load is left in place, since no cell may be removed. Its output net goes,
# so that no routed stub is left, and the cell then stands like a spare.
set dead {}
foreach record $rewired {
  set net [dict get $nets [lindex $record 2]]
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads } else { lappend drivers $iterm }
  }
  if {$loads} continue
  foreach iterm $drivers {
    lappend dead [[$iterm getInst] getName]
    $iterm disconnect
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# The touched nets lose their wires, and only they are routed again.
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}

# The router can stop with DRT-1231 on a pin without an access point, on a net that was not touched.
# The make rule then starts again with the router's messages in B0_ACCESS, and the nets they name
# lose their wires too, to be routed again along their A0 guides.
proc named_net {token} {
  set token [string trim [string map {\\ ""} $token] "()'\",.;:"]
  if {[dict exists $::nets $token]} {
    return [dict get $::nets $token]
  }
  regsub {^PIN/} $token "" port
  set bterm [$::block findBTerm $port]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set slash [string last / $token]
  if {$slash > 0} {
    set inst [string range $token 0 [expr {$slash - 1}]]
    if {[dict exists $::insts $inst]} {
      set iterm [[dict get $::insts $inst] findITerm [string range $token [expr {$slash + 1}] end]]
      if {$iterm ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  return NULL
}

set access_nets [dict create]
if {[info exists ::env(B0_ACCESS)] && [file exists $::env(B0_ACCESS)]} {
  foreach line [split [read [set handle [open $::env(B0_ACCESS)]]][close $handle] "\n"] {
    if {![regexp {DRT-1231\]?(.*)$} $line -> text]} continue
    set found 0
    foreach token [split $text] {
      set net [named_net $token]
      if {$net eq "NULL" || [$net isSpecial]} continue
      incr found
      if {![dict exists $touched [$net getName]]} {
        dict set access_nets [$net getName] $net
      }
    }
    if {!$found} {
      error "b0_eco: no signal net named in '$line'"
    }
  }
}
dict for {name net} $access_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/b0_congestion.rpt

set handle [open $reports/b0_eco.rpt w]
puts $handle "spares used: [llength $used] ([llength $used] of at most 30), of which $spare_flops flops"
puts $handle "registers rewired: [join [lmap record $rewired {lindex $record 0}] {, }]"
puts $handle "new nets: $new_nets, nets rerouted: $rerouted"
puts $handle "nets rerouted for pin access (DRT-1231): [expr {[dict size $access_nets] ? [join [dict keys $access_nets] {, }] : {none}}]"
puts $handle "A0 router violations: [expr {$a0_violations < 0 ? {no markers} : $a0_violations}]"
puts $handle "gates left without a load: [expr {[llength $dead] ? [join $dead {, }] : {none}}]"
puts $handle "spares: [join $used {, }]"
close $handle
puts [read [set handle [open $reports/b0_eco.rpt]]][close $handle]

# DRT_END_ITERATION stops the router early while the patch is developed on a database that still
# holds router violations. B0_DETAIL_ROUTE=0 leaves the touched nets with their global route only, for
# the checks that need no wires; such a database is never a B0 to sign off.
set drt_end_iteration [expr {[info exists ::env(DRT_END_ITERATION)] ? $::env(DRT_END_ITERATION) : $drt_end_iteration}]
set handle [open $reports/b0_eco.rpt a]
if {!$detail_route} {
  puts "WARNING: detailed route skipped, $rerouted nets have no wires"
  puts $handle "B0 router violations: not routed (B0_DETAIL_ROUTE=0)"
} else {
  clear_clock_ndrs $block
  detailed_route -output_drc $reports/b0_route_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
  puts $handle "B0 router violations: [router_violations $block]"
}
close $handle
check_placement -verbose
global_connect

# final database, DEF and netlist, as the A0 finish stage writes them
write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach vt $back_vts {
  set lib [[ord::get_db] findLib [file rootname [file tail [cell_lef $vt]]]]
  if {$lib eq "NULL"} continue
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
report_slack_table $reports/6_final_slack.rpt
report_timing_summary $reports/6_final_timing.rpt
report_run $reports/6_final_run.rpt $start
