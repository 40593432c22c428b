# cgra_tile routing, in two steps: global route with repair (ROUTE_STEP=global), then fill and
# detailed route (ROUTE_STEP=detail)
source flow/lib/views.tcl
source flow/lib/report.tcl
source flow/cgra_tile/setup.tcl
source flow/cgra_tile/setup_back.tcl
source flow/cgra_tile/back_stage.tcl
source flow/cgra_tile/clock_report.tcl
source flow/cgra_tile/scan_order.tcl

set reports $::env(FLOW_BUILD)/reports
set start [clock seconds]
set ::clock_tree_built 1

proc route_layers {} {
  set_routing_layers -signal [join $::route_layers -] -clock [join $::route_clock_layers -]
  foreach {layer adjustment} $::grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Placement changes after repair are routed again incrementally.
proc legalize_routed {congestion_file} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_file
}

# Hold in rounds, each legalized and routed again before the next, until the worst hold (shift paths
# included) is within 1 ps of the margin: on route_07's global route, the 3,045 buffers of a first round
# reached the 10 ps margin at FF, the reroute of their nets took it to 2.2 ps, and a second round of 76
# buffers brought it back to 10.0 ps after its reroute (hold_01).
# A round that gains less than 0.1 ps ends them (route_08's first start: rounds 2 and 3 both stopped at
# +7.4 ps without a buffer, on endpoints that the repair could not take further).
proc hold_rounds {name} {
  set last ""
  for {set round 1} {$round <= 3} {incr round} {
    repair_hold $::repair_hold_margin $::repair_hold_buffers_routed
    legalize_routed $::reports/5_1_grt_congestion_hold_${name}_$round.rpt
    estimate_parasitics -global_routing
    set worst [worst_hold]
    puts [format "hold round %s %d: worst hold %.1f ps after the reroute" $name $round $worst]
    if {$worst >= $::repair_hold_margin - 1 || ($last ne "" && $worst < $last + 0.1)} break
    set last $worst
  }
}

if {$::env(ROUTE_STEP) eq "global"} {
  load_back_stage $::env(FLOW_BUILD)/4_cts.odb
  # Mirroring runs first in the session, straight after the load. Its result depends on the session's
  # memory as well as on the database: at the end of the tree stage, on one thread, two runs mirrored
  # 34,533 and 34,532 cells of one legalized database, while fresh sessions repeated every time (repeat_01).
  optimize_mirroring
  set_dont_use $repair_dont_use
  route_layers

  pin_access
  tee -variable log -quiet [list global_route -congestion_iterations 50 \
    -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose]
  set handle [open $reports/5_1_grt_route.rpt w]
  puts $handle $log
  close $handle
  estimate_parasitics -global_routing
  report_slack_table $reports/5_1_grt_slack_before_repair.rpt

  # electrical repair, then setup and hold on global route parasitics
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  legalize_routed $reports/5_1_grt_congestion_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -verbose
  hold_rounds first

  # Setup and hold repair and the reroute after them left 40 pins over the slew limit in route_02,
  # so slew is repaired once more. In route_08's first start that repair and its reroute took the worst
  # hold from +7.4 to -20.4 ps at FF (a scan path in u_scheduler), so hold rounds follow it again.
  estimate_parasitics -global_routing
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  legalize_routed $reports/5_1_grt_congestion_timing.rpt
  estimate_parasitics -global_routing
  puts [format "hold after the last slew repair: worst hold %.1f ps" [worst_hold]]
  hold_rounds last
  # The hold buffers and their reroutes left setup at -4.8 ps at SS on three clk_core endpoints in
  # route_08's first start (from +10.3 after the setup repair), so setup is repaired once more, and hold
  # rounds check what that repair did.
  repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -verbose
  legalize_routed $reports/5_1_grt_congestion_setup.rpt
  estimate_parasitics -global_routing
  hold_rounds final
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing

  save_stage 5_1_grt

  report_slack_table $reports/5_1_grt_slack.rpt
  report_clock_tree $reports/5_1_grt_tree.rpt
  report_timing_summary $reports/5_1_grt_timing.rpt
  report_area $reports/5_1_grt_area.rpt
  report_vt_share $reports/5_1_grt_vt.rpt
  report_hold_buffers $reports/5_1_grt_hold_buffers.rpt
  report_run $reports/5_1_grt_run.rpt $start
  exit
}

load_back_stage $::env(FLOW_BUILD)/5_1_grt.odb
route_layers

# fill
# Decap takes the gaps first and filler the rest, ahead of the router so that every row is full and
# the router sees the final cells.
filler_placement [concat $decap_cells $fill_cells]
check_placement -verbose
global_connect

# detailed route
# DRT_END_ITERATION stops the router early, for a first routed database that may still hold violations.
if {[info exists ::env(DRT_END_ITERATION)]} {
  set drt_end_iteration $::env(DRT_END_ITERATION)
}
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $::env(FLOW_BUILD)/maze.log \
  -droute_end_iter $drt_end_iteration -drc_report_iter_step 1 -verbose 1

# ASAP7's technology LEF has no antenna rules, so the check must find nothing to repair.
set antenna_violations [check_antennas -report_file $reports/5_route_antennas.rpt]
puts "antenna violations: $antenna_violations"

global_connect
# The database is written before extraction, which drops the router's patches.
save_stage 5_route

# timing on extracted parasitics
# ASAP7 has one set of extraction rules. The SPEF is read for each corner, since one read alone
# leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_route.spef
}
report_slack_table $reports/5_route_slack.rpt
report_clock_tree $reports/5_route_tree.rpt
report_timing_summary $reports/5_route_timing.rpt
report_area $reports/5_route_area.rpt
report_run $reports/5_route_run.rpt $start
