# cgra_tile final database, DEF and netlist, and timing on extracted parasitics
source flow/lib/views.tcl
source flow/lib/report.tcl
source flow/cgra_tile/setup.tcl
source flow/cgra_tile/setup_back.tcl
source flow/cgra_tile/back_stage.tcl
source flow/cgra_tile/clock_report.tcl

set reports $::env(FLOW_BUILD)/reports
set start [clock seconds]
set ::clock_tree_built 1

load_back_stage $::env(FINISH_INPUT)

save_stage 6_final
write_def $::env(FLOW_BUILD)/6_final.def
# Taps, fill and decap have no function and stay out of the netlist.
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
write_verilog -remove_cells $physical $::env(FLOW_BUILD)/6_final.v

# ASAP7 has one set of extraction rules, read for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/6_final.spef
}

report_slack_table $reports/6_final_slack.rpt
report_clock_tree $reports/6_final_tree.rpt
report_timing_summary $reports/6_final_timing.rpt
report_area $reports/6_final_area.rpt
report_vt_share $reports/6_final_vt.rpt
report_run $reports/6_final_run.rpt $start
