# cgra_tile placement, in two steps: global (PLACE_STEP=global) and detailed
source flow/lib/views.tcl
source flow/lib/report.tcl
source flow/cgra_tile/setup.tcl

set reports $::env(FLOW_BUILD)/reports

if {$::env(PLACE_STEP) eq "global"} {
  read_views $place_vts
  read_db $::env(FLOW_BUILD)/2_floorplan.odb
  set_dont_use $place_dont_use

  # scan flops
  # The swap rebuilds each flop, so the constraints are read after it: an
  # exception read before would lose the flops it names.
  if {[file exists flow/cgra_tile/scan_swap.tcl]} {
    source flow/cgra_tile/scan_swap.tcl
  }
  read_constraints

  # Synthesis buffers go, so that placement and repair start from the logic alone.
  remove_buffers

  # Pins are placed again against a first placement without them.
  set start {}
  if {$place_column_guides} {
    source flow/cgra_tile/guides.tcl
    set start -skip_initial_place
  }
  global_placement -skip_io -density $place_density {*}$start
  source flow/cgra_tile/pins.tcl

  buffer_ports
  global_placement -timing_driven -skip_initial_place -density $place_density
  estimate_parasitics -placement

  # spares and scan chains
  if {[file exists flow/cgra_tile/spares.tcl]} {
    source flow/cgra_tile/spares.tcl
  }
  if {[file exists flow/cgra_tile/scan_stitch.tcl]} {
    source flow/cgra_tile/scan_stitch.tcl
  }

  # global_connect skips cells marked dont_touch (ODB-0383), spares among them,
  # so their mark is lifted while the supplies are joined.
  set untouchable {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend untouchable $inst
    }
  }
  global_connect
  foreach inst $untouchable {
    $inst setDoNotTouch 1
  }
  save_stage 3_1_gpl

  report_area $reports/3_1_gpl_area.rpt
  report_timing_summary $reports/3_1_gpl_timing.rpt
  exit
}

load_stage $place_vts $::env(FLOW_BUILD)/3_1_gpl.odb
set_dont_use $place_dont_use
estimate_parasitics -placement

# electrical repair
# The functional SDC holds scan_en at 0, which hides its 15,000 scan flop
# and clock gate loads from repair (and buffer_ports skips it), so the case
# is lifted while the net gets its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# legalization
detailed_placement
improve_placement
# optimize_mirroring runs on one thread: on 12 it mirrored 34,728 to 34,731 cells of the same tree-stage
# database in four runs, and on one thread it gave the same database three times (mirror_01).
set_thread_count 1
optimize_mirroring
set_thread_count $::env(FLOW_THREADS)
check_placement -verbose
estimate_parasitics -placement

save_stage 3_place

# reports
set summary [report_timing_summary $reports/3_place_timing.rpt]
lappend summary [report_area $reports/3_place_area.rpt]
lappend summary [report_congestion $reports/3_place_congestion.rpt]
set handle [open $reports/3_place_summary.rpt w]
puts $handle [join $summary "\n"]
close $handle
