# cgra_tile clock trunks and column trees, timing repair after the tree, legalization
source flow/lib/views.tcl
source flow/lib/report.tcl
source flow/cgra_tile/setup.tcl
source flow/cgra_tile/setup_back.tcl
source flow/cgra_tile/setup_trunk.tcl
source flow/cgra_tile/back_stage.tcl
source flow/cgra_tile/clock_report.tcl
source flow/cgra_tile/clock_balance.tcl
source flow/cgra_tile/clock_split.tcl
source flow/cgra_tile/clock_size.tcl
source flow/cgra_tile/scan_order.tcl

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set start [clock seconds]

# A buffer of the trunk with a new clock net on its output
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Each group is {x y name sinks}. The trunk runs from the root to one node at the middle of the groups'
# span, and every group's tap hangs from that node at the centre of the group's sinks. A level of branch
# nodes between them cost a stage and 40 ps, while the taps off the one node reached their inputs within
# 6 ps of each other (run cts_05).
proc build_trunk {clock input groups y} {
  set xs [lmap group $groups {lindex $group 0}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set node [trunk_buffer ${clock}_trunk_node $::trunk_buffer $x $y $input]
  lappend ::trunk_nets $node
  foreach group $groups {
    lassign $group tap_x tap_y name sinks
    set net [trunk_buffer ${clock}_tap_$name $::trunk_tap_buffer $tap_x $tap_y $node]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
    lappend ::tap_nets $net
    puts [format "clock trunk: %s tap %s at (%.1f, %.1f) um, %d sinks, node at %.1f um" $clock $name \
      [expr {$tap_x / 1000.0}] [expr {$tap_y / 1000.0}] [llength $sinks] [expr {$x / 1000.0}]]
  }
}

# Sinks on a clock net, and the centre of a list of sinks
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Nets behind clock gates, gates behind gates included
proc gated_nets {nets} {
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach sink [clock_sinks $net] {
      set inst [$sink getInst]
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm GCLK] getNet]
      if {$output eq "NULL"} continue
      lappend found $output
      lappend nets $output
    }
  }
  return $found
}

# The trunk starts at a root buffer beside the clock pin, on the pin's track.
proc trunk_root {clock} {
  set port [[ord::get_db_block] findBTerm $clock]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [trunk_buffer ${clock}_trunk_root $::trunk_buffer [$box xMax] $y [$port getNet]]
  lappend ::trunk_nets [$port getNet] $net
  return [list $net $y]
}

if {[info exists ::env(TREE_REUSE)] && $::env(TREE_REUSE)} {
  load_back_stage $::env(FLOW_BUILD)/4_1_tree.odb
} else {
  load_back_stage $::env(CTS_INPUT)
  # Clock buffers stay LVT.
  set_dont_use $clock_dont_use
  estimate_parasitics -placement
  set block [ord::get_db_block]

  # SRAM clock pins off the trunk
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "clk_core"} {
      error "clock trunk: [$inst getName]/clk is not on clk_core"
    }
    $pin disconnect
    lappend sram_pins $pin
  }
  puts "clock trunk: [llength $sram_pins] SRAM clock pins taken off clk_core"

  # clk_core taps, one a column
  # A column's tap sits at the centre of its own sinks. Sinks outside the columns join the tap nearest
  # to them along the strip.
  set tap_nets {}
  set trunk_nets {}
  set core_sinks [clock_sinks [[$block findBTerm clk_core] getNet]]
  set column_sinks [dict create]
  set loose_sinks {}
  foreach sink $core_sinks {
    if {[regexp {^g_col\\?\[(\d)\\?\]} [[$sink getInst] getName] -> column]} {
      dict lappend column_sinks $column $sink
    } else {
      lappend loose_sinks $sink
    }
  }
  set groups {}
  foreach column [lsort -integer [dict keys $column_sinks]] {
    set sinks [dict get $column_sinks $column]
    lappend groups [list {*}[centre $sinks] column$column $sinks]
  }
  foreach sink $loose_sinks {
    set sink_x [lindex [[$sink getInst] getLocation] 0]
    set nearest 0
    for {set index 1} {$index < [llength $groups]} {incr index} {
      if {abs([lindex $groups $index 0] - $sink_x) < abs([lindex $groups $nearest 0] - $sink_x)} {
        set nearest $index
      }
    }
    lset groups $nearest 3 [concat [lindex $groups $nearest 3] [list $sink]]
  }
  lassign [trunk_root clk_core] root_net trunk_y
  build_trunk clk_core $root_net $groups $trunk_y

  # clk_noc taps, one at each end
  set noc_sinks [clock_sinks [[$block findBTerm clk_noc] getNet]]
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set ends [dict create west {} east {}]
  foreach sink $noc_sinks {
    dict lappend ends [expr {[lindex [[$sink getInst] getLocation] 0] < $middle ? "west" : "east"}] $sink
  }
  set groups {}
  foreach end {west east} {
    lappend groups [list {*}[centre [dict get $ends $end]] $end [dict get $ends $end]]
  }
  lassign [trunk_root clk_noc] root_net trunk_y
  build_trunk clk_noc $root_net $groups $trunk_y

  # trunk wires under their own rule (setup_trunk.tcl)
  create_ndr -name $trunk_ndr -width $trunk_ndr_width -spacing $trunk_ndr_spacing
  foreach net $trunk_nets {
    assign_ndr -ndr $trunk_ndr -net [$net getName]
  }

  # trees below the taps and every clock gate
  # A net behind a clock gate gets a tree only when it is listed.
  set tree_nets [concat $tap_nets [gated_nets $tap_nets]]
  puts "clock trunk: [llength $trunk_nets] trunk nets, trees on [llength $tap_nets] taps and [expr {[llength $tree_nets] - [llength $tap_nets]}] gated nets"
  estimate_parasitics -placement
  clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
    -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets -apply_ndr $clock_ndr {*}$clock_tree_options

  # taps out
  # The builder hangs two root buffers on every listed net, one for the registers and one for the clock
  # gates, and moves the tap beside them, so the tap cost a stage on every path (cts_05). The tap only
  # marks the roots, and the node now drives both root buffers directly.
  foreach net $tap_nets {
    set tap [[$net getFirstOutput] getInst]
    set node [[$tap findITerm A] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach load $loads {
      if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
        error "clock trunk: [[$load getInst] getName] on [$net getName] is no buffer of the tree"
      }
      $load disconnect
      $load connect $node
    }
    puts "clock trunk: [$tap getName] removed, [llength $loads] root buffers driven from [$node getName]"
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
  }

  # SRAM clock pins back on the tree
  # Each macro gets its own buffer, a copy of the leaf buffer that clocks most of its bank controller's
  # ungated registers, driven from that leaf buffer's input net.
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
      error "clock trunk: no ungated registers of $bank on the tree"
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
      error "clock trunk: the clock of [$inst getName] passes a clock gate"
    }
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "clock trunk: [$inst getName] clocked by [$buffer getName] from [$parent_net getName]"
  }

  # copies of leaves with far registers
  split_far_leaves $clock_cluster_diameter $clock_buffers $clock_centre_bound

  # buffer sizes for their loads
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  size_clock_buffers $clock_leaf_sizes $clock_node_sizes $clock_size_slew
  global_connect
  detailed_placement

  # leaf balancing
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  report_clock_tree $reports/4_1_tree_unbalanced.rpt
  foreach clock {clk_core clk_noc} {
    balance_leaves $clock $trunk_balance_quantile $trunk_balance_tolerance $clock_balance_rounds $clock_balance_buffer
  }
  global_connect
  detailed_placement

  # scan chains in tree order
  reorder_scan_chains $::env(FLOW_BUILD)/scan_chains.txt
  estimate_parasitics -placement
  save_stage 4_1_tree
  report_clock_tree $reports/4_1_tree.rpt
  report_tree_power $reports/4_1_tree_power.rpt
  # TREE_ONLY stops after the tree, so that trees can be compared before repair
  if {[info exists ::env(TREE_ONLY)] && $::env(TREE_ONLY)} {
    exit
  }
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
# Mirroring waits for the global route's session (route.tcl, repeat_01).
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage 4_cts

report_clock_tree $reports/4_cts_tree.rpt
report_slack_table $reports/4_cts_slack.rpt
report_timing_summary $reports/4_cts_timing.rpt
report_area $reports/4_cts_area.rpt
report_vt_share $reports/4_cts_vt.rpt
report_hold_buffers $reports/4_cts_hold_buffers.rpt
report_run $reports/4_cts_run.rpt $start
