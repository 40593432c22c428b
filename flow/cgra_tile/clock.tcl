# cgra_tile clock trees, timing repair after the tree, legalization
source flow/lib/views.tcl
source flow/lib/report.tcl
source flow/cgra_tile/setup.tcl
source flow/cgra_tile/setup_back.tcl
source flow/cgra_tile/back_stage.tcl
source flow/cgra_tile/clock_report.tcl
source flow/cgra_tile/clock_balance.tcl

set reports $::env(FLOW_BUILD)/reports
set start [clock seconds]

# The tree is saved alone as 4_1_tree. With TREE_REUSE=1 the stage starts from that database, which
# saves the tree's minutes while repair settings are tried.
if {[info exists ::env(TREE_REUSE)] && $::env(TREE_REUSE)} {
  load_back_stage $::env(FLOW_BUILD)/4_1_tree.odb
} else {
  load_back_stage $::env(CTS_INPUT)
  # Clock buffers stay LVT.
  set_dont_use $clock_dont_use
  estimate_parasitics -placement

  # SRAM clock pins off the tree
  # The tree builder would put the 16 macros on a tree of their own, clocked well ahead of the bank
  # controllers (hold at the SRAM inputs then needs chains of buffers), so their pins rejoin after.
  set block [ord::get_db_block]
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "clk_core"} {
      error "clock: [$inst getName]/clk is not on clk_core"
    }
    $pin disconnect
    lappend sram_pins $pin
  }
  puts "clock: [llength $sram_pins] SRAM clock pins taken off clk_core"

  # trees
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets -apply_ndr $clock_ndr

  # SRAM clock pins back on the tree
  # Each macro gets its own buffer, a copy of the leaf buffer that clocks most of its bank controller's
  # ungated registers, driven from that leaf buffer's input net, so the macro and the registers see one
  # buffer stage from the same point of the tree. A leaf below a clock gate must not be taken, since the
  # macro's clock is free running.
  proc ungated_leaf {net root} {
    for {set depth 0} {$depth < 40} {incr depth} {
      if {$net eq $root} {
        return 1
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        return 0
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
  }

  set root_net [[$block findBTerm clk_core] getNet]
  foreach pin $sram_pins {
    set inst [$pin getInst]
    set bank [string map {\\ ""} [regsub {\.u_sram\.u_macro$} [$inst getName] ""]]
    regexp {g_col\[(\d)\]\.u_column\.g_bank\[(\d)\]} $bank -> col index
    set leaves [dict create]
    foreach register [$block getInsts] {
      set name [string map {\\ ""} [$register getName]]
      set master [[$register getMaster] getName]
      if {[string first "$bank." $name] != 0 || ![regexp {^(SDF|DFF)} $master]} continue
      set net [[$register findITerm CLK] getNet]
      if {$net eq "NULL" || ![ungated_leaf $net $root_net]} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        dict incr leaves [$driver getInst]
      }
    }
    if {![dict size $leaves]} {
      error "clock: no ungated registers of $bank on the tree"
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set parent_net [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_buffer_${col}_${index}]
    set clock_net [odb::dbNet_create $block sram_clock_${col}_${index}]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    if {![ungated_leaf $clock_net $root_net]} {
      error "clock: the clock of [$inst getName] passes a clock gate"
    }
    # Start at the macro's clock pin; legalization moves it into the rows.
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "clock: [$inst getName] clocked by [$buffer getName] from [$parent_net getName]"
  }
  global_connect
  detailed_placement

  # leaf balancing
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  foreach clock {clk_core clk_noc} {
    balance_leaves $clock $clock_balance_quantile $clock_balance_tolerance $clock_balance_rounds $clock_balance_buffer
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  save_stage 4_1_tree
}

# SLVT is free again for repair.
unset_dont_use $clock_dont_use
set_dont_use $repair_dont_use

# constraints with the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_slack_table $reports/4_cts_slack_before_repair.rpt

# setup repair, then hold at every corner
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -verbose
repair_hold $repair_hold_margin $repair_hold_buffers

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage 4_cts

report_clock_tree $reports/4_cts_tree.rpt
report_slack_table $reports/4_cts_slack.rpt
report_timing_summary $reports/4_cts_timing.rpt
report_area $reports/4_cts_area.rpt
report_vt_share $reports/4_cts_vt.rpt
report_run $reports/4_cts_run.rpt $start
