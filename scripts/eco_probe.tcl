# eco_03 probe: the ECO repair session of release 1.1's flow (repair_design, repair_timing -hold through
# repair_hold) on a routed database, with the slack at route_13's worst hold endpoint (an SRAM write enable, named
# below) and the nets without wires after each step.
# Usage: FLOW_BUILD=dir-with-5_route.odb-and-5_route.spef FLOW_SDC=constraints/cgra_tile.func.sdc FLOW_THREADS=3 \
#   openroad -exit -no_init -threads 3 scripts/eco_probe.tcl
source flow/lib/views.tcl
source flow/lib/report.tcl
source flow/cgra_tile/setup.tcl
source flow/cgra_tile/setup_back.tcl
source flow/cgra_tile/back_stage.tcl
source flow/cgra_tile/clock_report.tcl
set ::clock_tree_built 1
set eco_corners {slow typical fast}
load_back_stage $::env(FLOW_BUILD)/5_route.odb $eco_corners
set_dont_use $repair_dont_use
foreach corner $eco_corners { read_spef -corner $corner $::env(FLOW_BUILD)/5_route.spef }
set_routing_layers -signal [join $route_layers -] -clock [join $route_clock_layers -]
set block [ord::get_db_block]
proc wireless {block} {
  set l {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend l [$net getName] }
  }
  return $l
}
set pin [get_pins {g_col\[3\].u_column.g_bank\[3\].u_bank.u_sram.u_macro/we_in}]
puts "probe: pin [get_full_name $pin]"
set netname [get_full_name [get_nets -of_objects $pin]]
puts "probe: net $netname"
proc show {tag} {
  global pin block netname
  unset_case_analysis [get_ports scan_en]
  set p [find_timing_paths -to $pin -path_delay min -scenes fast]
  puts "probe: $tag: hold at we_in (fast) [format %.3f [get_property [lindex $p 0] slack]] ps; wire [expr {[[sta::sta_to_db_net [get_nets $netname]] getWire] ne "NULL"}]; wireless [wireless $block]"
  set_case_analysis 0 [get_ports scan_en]
}
show "before"
report_checks -to $pin -path_delay min -scenes fast -fields {cap slew input_pins} -digits 3
remove_fillers
show "after remove_fillers"
global_route -start_incremental
show "after start_incremental"
repair_design
show "after repair_design"
repair_hold [expr {$eco_hold_margin + 1}] $repair_hold_buffers $repair_setup_margin
show "after repair_hold"
report_checks -to $pin -path_delay min -scenes fast -fields {cap slew input_pins} -digits 3
foreach corner $eco_corners { read_spef -corner $corner $::env(FLOW_BUILD)/5_route.spef }
show "after rereading the SPEF"
global_route -end_incremental
show "after end_incremental"
