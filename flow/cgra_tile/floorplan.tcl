# cgra_tile floorplan: outline, staggered SRAM rows, taps, pins and power grid
source flow/lib/views.tcl
source flow/lib/report.tcl
source flow/cgra_tile/setup.tcl

load_stage L $::env(FLOW_BUILD)/1_synth.v
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area from the netlist
# Flops are counted at the size of their scan twin, since the scan swap
# follows this stage and the 50% must hold for the netlist that is placed.
set scan_twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $synth_flop} {
    set master $scan_twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# Fixed at RTL freeze (setup.tcl). The outline that this netlist alone would give by the same rule is
# printed beside it, with the utilization of the fixed core.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set derived_height [expr {round(sqrt($core_area / $core_aspect) / $core_height_step) * $core_height_step}]
set derived_width [expr {round($core_area / ($derived_height - 2 * $core_margin) / $core_width_step) * $core_width_step}]
set width $die_width
set height $die_height
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "0 $core_margin $width [expr {$height - $core_margin}]" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um (fixed), std cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * ($height - 2 * $core_margin))}]]
puts [format "outline derived from this netlist at %.0f%%: %.3f x %.3f um" \
  [expr {100 * $core_utilization}] $derived_width $derived_height]

# SRAM rows
# Column c owns banks 4c..4c+3. West to east it holds the north pair (banks 0
# and 1), a logic gap, the south pair (banks 2 and 3) and a second gap. In a
# pair the left macro is mirrored so both pin edges face the pin channel. One
# more gap at the west end keeps the whole west edge free for pins and holds
# the stream input logic.
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set logic_gap [expr {($width - 8 * $pair_width) / 9}]
set column_width [expr {2 * ($pair_width + $logic_gap)}]
if {$logic_gap < 2 * $macro_halo} {
  error "no logic gap left between SRAM pairs: $logic_gap um"
}
puts [format "pair %.2f um, logic gap %.2f um, column pitch %.2f um" $pair_width $logic_gap $column_width]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set placed {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $macro_master ||
      ![regexp {g_col\\?\[(\d)\\?\]\.u_column\.g_bank\\?\[(\d)\\?\]\.u_bank\.u_sram\.u_macro$} $name -> col bank]} {
    error "unexpected macro $name"
  }
  set pair_x [expr {$logic_gap + $col * $column_width + ($bank >= 2 ? $pair_width + $logic_gap : 0)}]
  set x [expr {$pair_x + ($bank % 2 ? $macro_width + $macro_channel : 0)}]
  set y [expr {$bank >= 2 ? 0 : $height - $macro_height}]
  set orient [expr {$bank % 2 ? "R0" : "MY"}]
  # Placed by odb since place_macro refuses the die's edge rows outside the core.
  # x snaps to the site, y is on the M4 pin grid by the choice of height.
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu / $site_width) * $site_width}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend placed "$col.$bank"
}
if {[llength [lsort -unique $placed]] != 16 || [llength $placed] != 16} {
  error "expected 16 banks, found: [lsort $placed]"
}

# Taps and rows
# Rows are cut around the macros. Every row segment gets a tap at both ends,
# so the short rows in the pin channels are covered too (checked below).
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set tap [$inst getBBox]
    lappend taps [list [$tap xMin] [$tap yMin] [$tap xMax] [$tap yMax]]
  }
}
set short_rows 0
set blocked_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= 14.0 * $dbu} {
    continue
  }
  incr short_rows
  set covered 0
  foreach tap $taps {
    lassign $tap x0 y0 x1 y1
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr blocked_rows
  }
}
puts "rows under 14 um: $short_rows, blocked for want of a tap: $blocked_rows"

# Pins
source flow/cgra_tile/pins.tcl

# Tie cells
foreach tie $tie_cells {
  set lib_cell [get_lib_cells */[file dirname $tie]]
  repair_tie_fanout -separation 0.5 [get_name [get_property [lindex $lib_cell 0] library]]/$tie
}

# Power grid
source flow/cgra_tile/pdn.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(FLOW_BUILD)/reports/2_floorplan_grid_$net.rpt
}

report_area $::env(FLOW_BUILD)/reports/2_floorplan_area.rpt
save_stage 2_floorplan
