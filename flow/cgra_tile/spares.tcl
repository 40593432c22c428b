# Spare cell clusters for the metal-only respin, added after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents. ASAP7 has no 2:1 mux, so AO22x2 with one of the cluster's inverters on the select serves as one.
set spare_types {INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 OR4x1 AO22x1 AOI22x1 OAI22x1 XOR2x1 AO22x2 TIEHIx1 TIELOx1 SDFHx1}
set extra_order {NAND2x1 NOR2x1 INVx1 AOI22x1 OAI22x1 AO22x1 SDFHx1 BUFx2 AO22x2 XOR2x1 AND2x2 OR2x2 OR4x1 TIEHIx1 TIELOx1}
set spare_vt L

# Share of all instances, held above the specification's 2% because clock tree and hold buffers come later
set spare_share 0.025

# Distance from any logic cell to a cluster before legalization, 6 um inside the specification's 30 um
set reach 24.0

set scan_enable [[$block findBTerm scan_en] getNet]
set clock_core [[$block findBTerm clk_core] getNet]
set core [$block getCoreArea]

# logic cells and their centres
set logic {}
set instance_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  incr instance_count
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
}
if {![llength $logic]} { error "spares: no placed logic cells" }

proc nearest_logic {logic x y} {
  set best ""
  set best_distance 1e30
  foreach cell $logic {
    set distance [expr {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $cell
    }
  }
  return [list [lindex $best 0] [lindex $best 1] $best_distance]
}

proc cell_centre {block prefix dbu} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] != 0} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr count
  }
  if {!$count} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# sites beside the scheduler and beside each bank controller, where the B0 change lands
set sites {}
set centre [cell_centre $block u_scheduler. $dbu]
if {![llength $centre]} { error "spares: no placed cells under u_scheduler" }
lappend sites [lrange [nearest_logic $logic {*}$centre] 0 1]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(.*\.u_bank)\.u_sram\.u_macro$} $name -> bank]} continue
  set centre [cell_centre $block $bank. $dbu]
  if {![llength $centre]} { error "spares: no placed cells under $bank" }
  lappend sites [lrange [nearest_logic $logic {*}$centre] 0 1]
}
set bank_sites [expr {[llength $sites] - 1}]

# a regular grid over the core, each point moved onto the nearest logic
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set grid_rows [expr {max(1, int(ceil($core_height / ($reach * 1.2))))}]
set pitch_y [expr {$core_height / $grid_rows}]
set half_x [expr {sqrt(max($reach * $reach - $pitch_y * $pitch_y / 4.0, 1.0))}]
set grid_columns [expr {max(1, int(ceil($core_width / (2.0 * $half_x))))}]
set pitch_x [expr {$core_width / $grid_columns}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    lassign [nearest_logic $logic $x $y] site_x site_y distance
    if {$distance < $pitch_x / 2.0} { lappend sites [list $site_x $site_y] }
  }
}
set grid_sites [expr {[llength $sites] - $bank_sites - 1}]

# More sites wherever row area is still out of reach. Row area rather than today's logic is covered,
# because detailed placement still moves cells, by up to 41 um in a trial run.
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_base [[$first_row getBBox] yMin]
foreach row [$block getRows] {
  set row_base [expr {min($row_base, [[$row getBBox] yMin])}]
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {(([$box yMin] - $row_base) / $row_height) % 4 != 0} continue
  set y [expr {([$box yMin] + $row_height / 2.0) / $dbu}]
  set points {}
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {2 * $dbu}]} { lappend points [expr {double($x) / $dbu}] }
  lappend points [expr {double([$box xMax]) / $dbu}]
  foreach x $points {
    set covered 0
    foreach site $sites {
      if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $reach} { set covered 1; break }
    }
    if {!$covered} {
      lappend sites [list $x $y]
      incr added
    }
  }
}

# how many of each type
set cluster_count [llength $sites]
set needed [expr {int(ceil($spare_share * $instance_count / (1.0 - $spare_share)))}]
set per_cluster [expr {max([llength $spare_types], int(ceil(double($needed) / $cluster_count)))}]
set contents $spare_types
for {set index 0} {[llength $contents] < $per_cluster} {incr index} {
  lappend contents [lindex $extra_order [expr {$index % [llength $extra_order]}]]
}

# Free space in the rows. Each row keeps the spans that taps, macros, blockages and spares already take.
namespace eval ::spare_rows {
  variable segments {}
  variable taken {}
}
set ::spare_rows::height $row_height
set ::spare_rows::site [[$first_row getSite] getWidth]
set ::spare_rows::base $row_base
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows::segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc ::spare_rows::take {x0 y0 x1 y1} {
  variable base
  variable height
  variable taken
  for {set y [expr {$base + (($y0 - $base) / $height) * $height}]} {$y < $y1} {incr y $height} {
    dict lappend taken $y [list $x0 $x1]
  }
}

# the free place nearest to the site, by x and y distance together, within 12 rows and reach_sites sites
proc ::spare_rows::free_place {x y width reach_sites} {
  variable base
  variable height
  variable site
  variable segments
  variable taken
  set row [expr {round(double($y - $base) / $height)}]
  set best {}
  set best_distance 1e30
  for {set index [expr {$row - 12}]} {$index <= $row + 12} {incr index} {
    set row_y [expr {$base + $index * $height}]
    if {![dict exists $segments $row_y]} continue
    foreach segment [dict get $segments $row_y] {
      lassign $segment x0 x1 orient
      if {$x1 - $x0 < $width} continue
      set start [expr {$x0 + (min(max($x, $x0), $x1 - $width) - $x0) / $site * $site}]
      for {set offset 0} {$offset <= $reach_sites} {incr offset} {
        set distance [expr {abs($start - $x) + $offset * $site + abs($row_y - $y)}]
        if {$distance >= $best_distance} break
        foreach candidate [list [expr {$start + $offset * $site}] [expr {$start - $offset * $site}]] {
          if {$candidate < $x0 || $candidate + $width > $x1} continue
          set free 1
          if {[dict exists $taken $row_y]} {
            foreach span [dict get $taken $row_y] {
              if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} { set free 0; break }
            }
          }
          if {$free} {
            set best_distance [expr {abs($candidate - $x) + abs($row_y - $y)}]
            set best [list $candidate $row_y $orient]
            break
          }
        }
      }
    }
  }
  return $best
}

foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  ::spare_rows::take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  ::spare_rows::take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Each cluster gets its own tie-low cell for the spare inputs, which is not itself a spare. Spares are
# placed on free sites and made FIRM, because detailed improvement otherwise swaps these nearly unconnected
# cells far across the die (up to 290 um in a trial run).
set spares {}
set tie_nets {}
set cluster 0
foreach site $sites {
  set origin_x [expr {round([lindex $site 0] * $dbu)}]
  set origin_y [expr {round([lindex $site 1] * $dbu)}]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$spare_vt] spare_${cluster}_tie]
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $tie_net
  set members [linsert $contents 0 TIE]
  set count 0
  foreach type $members {
    if {$type eq "TIE"} {
      set inst $tie
    } else {
      set master [$db findMaster ${type}_ASAP7_75t_$spare_vt]
      if {$master eq "NULL"} { error "spares: no ${type}_ASAP7_75t_$spare_vt" }
      set inst [odb::dbInst_create $block $master spare_${cluster}_${type}_$count]
      incr count
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_core }
          SE { $iterm connect $scan_enable }
          default { $iterm connect $tie_net }
        }
      }
    }
    set width [[$inst getMaster] getWidth]
    set place [::spare_rows::free_place $origin_x $origin_y $width 40]
    if {![llength $place]} { set place [::spare_rows::free_place $origin_x $origin_y $width 2000] }
    if {![llength $place]} { error "spares: no free site near [lindex $site 0] [lindex $site 1]" }
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    ::spare_rows::take $x $y [expr {$x + $width}] [expr {$y + 1}]

    lappend spares $inst
  }
  lappend tie_nets $tie_net
  incr cluster
}

# Supplies first, since global_connect skips dont_touch cells (ODB-0383). A spare flop stays free of
# dont_touch, because the clock tree builder stops on a dont_touch sink (ODB-0370).
if {[llength [$block getGlobalConnects]]} { global_connect }
foreach inst $spares {
  if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

set spare_total [expr {$cluster_count * [llength $contents]}]
puts [format "spares: %d clusters (1 scheduler, %d bank, %d grid, %d added for reach), %d cells each" \
  $cluster_count $bank_sites $grid_sites $added [llength $contents]]
puts [format "spares: %d spare cells, %.2f%% of %d instances" \
  $spare_total [expr {100.0 * $spare_total / ($instance_count + $spare_total + $cluster_count)}] \
  [expr {$instance_count + $spare_total + $cluster_count}]]
