# Floorplan and scan targets held against the placed tile and the flow's settings (openroad)

# inputs, each from the environment or its default
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set placed_file [setting CHECK_DB build/flow/3_place.odb]
set floorplan_file [setting CHECK_FLOORPLAN build/flow/2_floorplan.odb]
set settings_file [setting CHECK_SETTINGS flow/cgra_tile/setup.tcl]
set limits_file [setting CHECK_LIMITS signoff/cgra_tile.limits.toml]
set chains_file [setting CHECK_CHAINS build/flow/scan_chains.txt]

set failures 0
proc item {name passed figure} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} { incr ::failures }
}
proc note {name figure} {
  puts [format "%-4s %-22s %s" info $name $figure]
}
proc plain {name} {
  return [string map {\\ ""} $name]
}

foreach file [list $placed_file $floorplan_file $settings_file $limits_file $chains_file] {
  if {![file readable $file]} {
    puts "FAIL inputs                 $file is missing"
    exit 1
  }
}
# targets from the specification and the plan
set west_ports {s_axis_* clk_core clk_noc rst_core_n rst_noc_n scan_en scan_in*}
set east_ports {m_axis_* scan_out*}
set port_layers {M4 M6}
set pair_channel 14.0
set utilization_range {0.47 0.53}
set spare_reach 30.0
set spare_share 0.02

source $settings_file
read_db $placed_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Specification and settings

set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
  puts "FAIL inputs                 no routing top_layer in $limits_file"
  exit 1
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set signal_levels [lmap layer $route_layers {[$tech findLayer $layer] getRoutingLevel}]
set clock_levels [lmap layer $route_clock_layers {[$tech findLayer $layer] getRoutingLevel}]
item routing_layers [expr {[lindex $signal_levels 1] == $top_level && [lindex $signal_levels 0] >= 1 &&
                           [lindex $clock_levels 1] <= $top_level && [lindex $clock_levels 0] >= 1}] \
  "signals [join $route_layers -], clocks [join $route_clock_layers -], specification M1-$top_layer"

# Starting utilization
# Plain flops count at the size of their scan twin, which is what placement receives.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$floorplan_db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set start [expr {$area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
lassign $utilization_range low high
item utilization_start [expr {$start >= $low && $start <= $high}] \
  [format "%.1f%% (%.0f%% to %.0f%%)" [expr {100 * $start}] [expr {100 * $low}] [expr {100 * $high}]]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
note utilization_placed [format "%.1f%%" [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]

# Pins: west and east edges only, each port on its side, on the pin layers

set misplaced {}
set sides {west 0 east 0}
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set side ""
  foreach pattern $west_ports { if {[string match $pattern $name]} { set side west } }
  foreach pattern $east_ports { if {[string match $pattern $name]} { set side east } }
  set found ""
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} { lappend found west
      } elseif {[$box xMax] == [$die xMax]} { lappend found east
      } else { lappend found inside }
    }
  }
  set found [lsort -unique $found]
  if {$side eq "" || $found ne $side || [llength [lsort -unique $layers]] != 1 || [lindex $layers 0] ni $port_layers} {
    lappend misplaced "$name (wanted [expr {$side eq "" ? "no group" : $side}], found [join $found /] on [join [lsort -unique $layers] /])"
  } else {
    dict incr sides $side
  }
}
item pins [expr {![llength $misplaced]}] \
  "west [dict get $sides west], east [dict get $sides east], misplaced [llength $misplaced][expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]"

# Pins off the supply: no signal pin on or within spacing of a supply shape of its own layer
# Supply shapes are the special wires, the metal of their vias and the supply pins. The spacing is the
# layer's table value for the wider of the two shapes, which is 0.072 um beside an M6 strap.
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] [list [plain [$bterm getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set reach_dbu 0
foreach layer [dict keys $pin_boxes] {
  set reach_dbu [expr {max($reach_dbu, [[$tech findLayer $layer] findV55Spacing 1000000 0])}]
}

# x ranges that hold pins, so that supply shapes far from every pin are skipped at once
set pin_ranges {}
foreach layer [dict keys $pin_boxes] {
  foreach entry [dict get $pin_boxes $layer] {
    lassign $entry name x0 y0 x1 y1
    dict lappend pin_ranges $layer [list [expr {$x0 - $reach_dbu}] [expr {$x1 + $reach_dbu}]]
  }
  set merged {}
  foreach range [lsort -integer -index 0 [dict get $pin_ranges $layer]] {
    if {[llength $merged] && [lindex $range 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $range 1])}]
    } else {
      lappend merged $range
    }
  }
  dict set pin_ranges $layer $merged
}

set supply_shapes {}
proc add_supply_shape {net layer x0 y0 x1 y1} {
  if {![dict exists $::pin_ranges $layer]} return
  foreach range [dict get $::pin_ranges $layer] {
    if {$x1 >= [lindex $range 0] && $x0 <= [lindex $range 1]} {
      dict lappend ::supply_shapes $layer [list $net $x0 $y0 $x1 $y1]
      return
    }
  }
}
set via_metal {}
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [plain [$net getName]]
  lappend supply_nets $name
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        add_supply_shape $name [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      set via_name [$via getName]
      if {![dict exists $via_metal $via_name]} {
        dict set via_metal $via_name {}
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          dict lappend via_metal $via_name [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lassign [$sbox getViaXY] x y
      foreach metal [dict get $via_metal $via_name] {
        lassign $metal layer x0 y0 x1 y1
        add_supply_shape $name $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      add_supply_shape [plain [[$bterm getNet] getName]] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

set strap_faults {}
set pin_count 0
set closest 1e9
foreach layer [dict keys $pin_boxes] {
  set tech_layer [$tech findLayer $layer]
  foreach entry [dict get $pin_boxes $layer] {
    incr pin_count
    lassign $entry name px0 py0 px1 py1
    if {![dict exists $supply_shapes $layer]} continue
    foreach shape [dict get $supply_shapes $layer] {
      lassign $shape net sx0 sy0 sx1 sy1
      set dx [expr {max(0, $sx0 - $px1, $px0 - $sx1)}]
      set dy [expr {max(0, $sy0 - $py1, $py0 - $sy1)}]
      set gap [expr {$dx && $dy ? hypot($dx, $dy) : max($dx, $dy)}]
      set overlap [expr {!$dx && !$dy && $sx0 < $px1 && $px0 < $sx1 && $sy0 < $py1 && $py0 < $sy1}]
      set width [expr {max(min($px1 - $px0, $py1 - $py0), min($sx1 - $sx0, $sy1 - $sy0))}]
      set run [expr {max(0, $dx ? min($py1, $sy1) - max($py0, $sy0) : min($px1, $sx1) - max($px0, $sx0))}]
      set spacing [$tech_layer findV55Spacing $width $run]
      set closest [expr {min($closest, $gap / double($dbu))}]
      # one fault per pin and supply net, an overlap before a spacing miss
      set key "$name $net"
      if {$overlap} {
        dict set strap_faults $key "$name on $layer over $net"
      } elseif {$gap < $spacing && ![string match "* over *" [expr {[dict exists $strap_faults $key] ? [dict get $strap_faults $key] : ""}]]} {
        dict set strap_faults $key [format "%s on %s %.3f um from %s (%.3f um)" $name $layer [expr {$gap / double($dbu)}] $net [expr {$spacing / double($dbu)}]]
      }
    }
  }
}
set strap_faults [dict values $strap_faults]
set shape_count [tcl::mathop::+ 0 {*}[lmap layer [dict keys $supply_shapes] {llength [dict get $supply_shapes $layer]}]]
item pins_off_straps [expr {$pin_count && [llength $supply_nets] && ![llength $strap_faults]}] \
  [format "%d signal pin shapes on %s, %d supply shapes near them, %d faults, closest %s%s" $pin_count \
    [join [lsort [dict keys $pin_boxes]] /] $shape_count [llength $strap_faults] \
    [expr {$closest < 1e9 ? [format "%.3f um" $closest] : "none"}] \
    [expr {[llength $strap_faults] ? ": [join [lrange $strap_faults 0 4] {, }]" : ""}]]

# Macros: upright, staggered rows flush with the long edges, face-to-face pairs, columns west to east

set macros {}
set wrong {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [plain [$inst getName]]
  if {![regexp {^g_col\[(\d+)\]\.u_column\.g_bank\[(\d)\]\.u_bank\.u_sram\.u_macro$} $name -> column bank]} {
    lappend wrong "$name: not a bank macro"
    continue
  }
  set box [$inst getBBox]
  dict set macros $column.$bank [list [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
}
set orientations {}
foreach key [dict keys $macros] {
  lassign [dict get $macros $key] orient x0 y0 x1 y1
  lassign [split $key .] column bank
  dict incr orientations $orient
  if {$orient ni {R0 MY}} { lappend wrong "$key turned $orient" }
  set north [expr {$bank < 2}]
  if {$north && $y1 != [$die yMax]} { lappend wrong "$key not flush with the north edge" }
  if {!$north && $y0 != [$die yMin]} { lappend wrong "$key not flush with the south edge" }
  if {$bank % 2 == 0 && $orient ne "MY"} { lappend wrong "$key is the west macro of its pair but not MY" }
  if {$bank % 2 == 1 && $orient ne "R0"} { lappend wrong "$key is the east macro of its pair but not R0" }
}
item macro_orientation [expr {[dict size $macros] == 16 && ![llength [lsearch -all -inline $wrong *turned*]]}] \
  "[dict size $macros] macros, [join [lmap {orient count} $orientations {string cat $orient " " $count}] {, }]"

set channel_min 1e9
set channel_max 0
set overlap 0
for {set column 0} {$column < 4} {incr column} {
  foreach pair {{0 1} {2 3}} {
    lassign $pair west east
    if {![dict exists $macros $column.$west] || ![dict exists $macros $column.$east]} {
      lappend wrong "bank pair $column.$west/$column.$east missing"
      continue
    }
    set gap [expr {([lindex [dict get $macros $column.$east] 1] - [lindex [dict get $macros $column.$west] 3]) / double($dbu)}]
    set channel_min [expr {min($channel_min, $gap)}]
    set channel_max [expr {max($channel_max, $gap)}]
  }
  if {[dict exists $macros $column.1] && [dict exists $macros $column.2] &&
      [lindex [dict get $macros $column.1] 3] > [lindex [dict get $macros $column.2] 1]} {
    lappend wrong "column $column: south pair not east of the north pair"
  }
  if {$column < 3 && [dict exists $macros $column.3] && [dict exists $macros [expr {$column + 1}].0] &&
      [lindex [dict get $macros $column.3] 3] > [lindex [dict get $macros [expr {$column + 1}].0] 1]} {
    lappend wrong "column $column not west of column [expr {$column + 1}]"
  }
}
foreach north [dict keys $macros] {
  if {[lindex [split $north .] 1] >= 2} continue
  foreach south [dict keys $macros] {
    if {[lindex [split $south .] 1] < 2} continue
    if {[lindex [dict get $macros $north] 1] < [lindex [dict get $macros $south] 3] &&
        [lindex [dict get $macros $south] 1] < [lindex [dict get $macros $north] 3]} {
      incr overlap
      lappend wrong "$north and $south share an x range"
    }
  }
}
set channel_ok [expr {abs($channel_min - $pair_channel) < 0.1 && abs($channel_max - $pair_channel) < 0.1}]
set rows_wrong [lsearch -all -inline -not $wrong *turned*]
item macro_rows [expr {![llength $rows_wrong] && $channel_ok}] \
  [format "pin channels %.2f to %.2f um (%.1f), north/south overlaps %d%s" $channel_min $channel_max $pair_channel $overlap \
    [expr {[llength $rows_wrong] ? ", [join [lrange $rows_wrong 0 3] {, }]" : ""}]]

# Keep-outs: no row within the halo of a macro, so no cell lands against a macro's pins
set closest 1e9
foreach key [dict keys $macros] {
  lassign [dict get $macros $key] orient x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    set gap [expr {[$box xMax] <= $x0 ? $x0 - [$box xMax] : ([$box xMin] >= $x1 ? [$box xMin] - $x1 : -1)}]
    set closest [expr {min($closest, $gap / double($dbu))}]
  }
}
item keepouts [expr {$macro_halo > 0 && $closest >= $macro_halo - 0.001}] [format "closest row %.3f um from a macro (halo %.1f um)" $closest $macro_halo]

# Clock domains and synchronizers, found by structure

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}
proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}
proc clock_port {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [plain [$bterm getName]] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer [$inst getMaster]]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}
# the port or flop behind a net, through buffers and inverters
proc source_of {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [plain [$bterm getName]]] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} { return [list inst $inst] }
    set net [[$inst getFirstInput] getNet]
  }
  return {}
}

set asynchronous_ports {rst_core_n rst_noc_n}
set flops {}
set domain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  lappend flops $inst
  dict set domain $inst [clock_port [[$inst findITerm CLK] getNet]]
}
set first_stages {}
set reset_stages {}
foreach flop $flops {
  set reset_pins [lmap pin {RESETN SETN} {$flop findITerm $pin}]
  set source [source_of [[$flop findITerm D] getNet]]
  set asynchronous 0
  foreach pin $reset_pins {
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set reset_source [source_of [$pin getNet]]
    if {[lindex $reset_source 0] eq "port" && [lindex $reset_source 1] in $asynchronous_ports} {
      dict set reset_stages $flop 1
    }
  }
  if {[lindex $source 0] eq "port" && [lindex $source 1] in $asynchronous_ports} { set asynchronous 1 }
  if {[lindex $source 0] eq "inst" && [dict exists $domain [lindex $source 1]] &&
      [dict get $domain [lindex $source 1]] ne [dict get $domain $flop]} { set asynchronous 1 }
  if {$asynchronous} { dict set first_stages $flop 1 }
}
# Every stage of a reset synchronizer has the raw reset on its reset pin. The
# flops that its output feeds are ordinary logic, so only data crossings have
# a second stage found by what feeds their D pin.
set synchronizers [dict merge $first_stages $reset_stages]
foreach flop $flops {
  set source [source_of [[$flop findITerm D] getNet]]
  if {[lindex $source 0] eq "inst" && [dict exists $first_stages [lindex $source 1]]} { dict set synchronizers $flop 1 }
}
set scanned_synchronizers {}
set unscanned {}
set scan_flops {}
foreach flop $flops {
  set scan [string match SDF* [[$flop getMaster] getName]]
  if {$scan} { dict set scan_flops $flop 1 }
  if {$scan && [dict exists $synchronizers $flop]} { lappend scanned_synchronizers [plain [$flop getName]] }
  if {!$scan && ![dict exists $synchronizers $flop]} { lappend unscanned [plain [$flop getName]] }
}
item synchronizers [expr {![llength $scanned_synchronizers] && [dict size $synchronizers]}] \
  "[dict size $synchronizers] synchronizer flops, [llength $scanned_synchronizers] of them scan flops[expr {[llength $scanned_synchronizers] ? ": [join [lrange $scanned_synchronizers 0 3] {, }]" : ""}]"
item scan_replacement [expr {![llength $unscanned]}] \
  "[dict size $scan_flops] scan flops, [llength $unscanned] other flops without scan[expr {[llength $unscanned] ? ": [join [lrange $unscanned 0 3] {, }]" : ""}]"

# Chains, traced from each scan_in through buffers and inverters to the next SI or a scan_out

set ports {}
foreach bterm [$block getBTerms] { dict set ports [plain [$bterm getName]] $bterm }
set scan_enable [[dict get $ports scan_en] getNet]

# Repair buffers scan_en after the tree, so an SE pin counts as on scan_en through buffers alone.
proc on_scan_enable {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    if {$net eq $::scan_enable} { return 1 }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  return 0
}

proc next_links {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parity
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [plain [$bterm getName]]]} {
        lappend found [list port [plain [$bterm getName]] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[is_buffer $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL"} { lappend pending [list [$output getNet] [expr {$parity ^ [is_inverter $master]}]] }
      } elseif {[string match AND2* [$master getName]] && [scan_gated $inst $iterm]} {
        lappend pending [list [[$inst getFirstOutput] getNet] $parity]
      }
    }
  }
  return $found
}

# an AND2 whose other input is scan_en passes the chain while shifting (the scan_out gate)
proc scan_gated {inst through} {
  foreach iterm [$inst getITerms] {
    if {$iterm eq $through || ![$iterm isInputSignal]} continue
    if {[source_of [$iterm getNet]] eq {port scan_en}} { return 1 }
  }
  return 0
}

set handle [open $chains_file]
set recorded {}
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\d+)} $line -> chain clock length inverted]} {
    dict set recorded $chain [list $clock $length $inverted {}]
  } elseif {[string trim $line] ne "" && ![string match #* $line]} {
    set entry [dict get $recorded $chain]
    lset entry 3 [linsert [lindex $entry 3] end [string trim $line]]
    dict set recorded $chain $entry
  }
}
close $handle

set on_chain {}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
  set expected_clock [expr {$chain == 8 ? "clk_noc" : "clk_core"}]
  if {![dict exists $ports scan_in\[$chain\]]} {
    lappend chain_faults "no port scan_in\[$chain\]"
    continue
  }
  set net [[dict get $ports scan_in\[$chain\]] getNet]
  set members {}
  set parity 0
  set end ""
  while {1} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      lappend chain_faults "chain $chain breaks after [llength $members] flops ([llength $links] successors)"
      break
    }
    lassign [lindex $links 0] kind object hop_parity
    set parity [expr {$parity ^ $hop_parity}]
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $on_chain $object]} {
      lappend chain_faults "[plain [$object getName]] is on chains [dict get $on_chain $object] and $chain"
      break
    }
    dict set on_chain $object $chain
    lappend members [plain [$object getName]]
    if {[dict get $domain $object] ne $expected_clock} {
      lappend chain_faults "chain $chain holds [plain [$object getName]] clocked by [dict get $domain $object]"
    }
    if {![on_scan_enable [$object findITerm SE]]} {
      lappend chain_faults "[plain [$object getName]] has SE off scan_en"
    }
    set parity [expr {$parity ^ 1}]
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$end'"
  }
  if {![dict exists $recorded $chain]} {
    lappend chain_faults "chain $chain is not in $chains_file"
  } else {
    lassign [dict get $recorded $chain] clock length inverted order
    if {$clock ne $expected_clock || $length != [llength $members] || $inverted != $parity || $order ne $members} {
      lappend chain_faults "chain $chain differs from $chains_file"
    }
  }
  lappend lengths [llength $members]
}
set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
item scan_chains [expr {![llength $chain_faults] && $missing == 0}] \
  "9 chains of [join $lengths /] flops, [dict size $on_chain] on chains, $missing scan flops off them[expr {[llength $chain_faults] ? ", [join [lrange $chain_faults 0 3] {, }]" : ""}]"

set gates 0
set gates_off 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  if {![on_scan_enable [$inst findITerm SE]]} { incr gates_off }
}
item clock_gate_test [expr {$gates > 0 && $gates_off == 0}] "$gates clock gates, $gates_off with SE off scan_en"

# Spares: unused share of all instances, room for the B0 change, reach of every type

# Spares are found by the names that the spare script gives them (spare_<cluster>_<type>_<n>). Only unused
# ones count, since repair buffers and the B0 change both take spares into logic. A spare gate is unused when
# its output drives nothing and every input sits on a tie cell. A spare flop is a link of a scan chain, so it is
# unused when its D pin is tied and its QN reaches nothing but scan inputs and scan_out.
proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]}]
}
proc drives_nothing {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 1 }
  if {[llength [$net getBTerms]]} { return 0 }
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal]} { return 0 }
  }
  return 1
}
proc drives_scan_only {iterm} {
  set pending [list [$iterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [plain [$bterm getName]]]} { return 0 }
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]] && [[$sink getMTerm] getName] eq "SI"} continue
      if {[is_buffer $master] || ([string match AND2* [$master getName]] && [scan_gated $inst $sink])} {
        lappend pending [[$inst getFirstOutput] getNet]
        continue
      }
      return 0
    }
  }
  return 1
}
proc unused_spare {inst} {
  if {[[$inst getMaster] isSequential]} {
    return [expr {[on_tie [$inst findITerm D]] && [drives_scan_only [$inst findITerm QN]]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![on_tie $iterm]} { return 0 }
    if {[$iterm isOutputSignal] && ![drives_nothing $iterm]} { return 0 }
  }
  return 1
}

set b0_gates 30
set types {}
set spare_count 0
set unused_count 0
set instance_count 0
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  incr instance_count
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set unused 0
  if {[regexp {^spare_\d+_(\w+)_\d+$} $name -> type]} {
    incr spare_count
    set unused [unused_spare $inst]
  }
  if {$unused} {
    dict lappend types [regsub {_ASAP7_75t_\w+$} [$master getName] ""] [list $x $y]
    incr unused_count
  } elseif {[$master getType] eq "CORE" && ![regexp {^spare_\d+_tie$} $name]} {
    # logic positions on a 1 um grid, which the figure below allows for
    dict set logic [expr {round($x)}],[expr {round($y)}] 1
  }
}
set needed [expr {int(ceil($spare_share * $instance_count))}]
set share [expr {$instance_count ? double($unused_count) / $instance_count : 0}]
item spare_share [expr {$instance_count && $share >= $spare_share}] \
  [format "%d unused spares in %d instances, %.3f%% (%.0f%%), margin %d spares, %d of %d spares in use" \
    $unused_count $instance_count [expr {100 * $share}] [expr {100 * $spare_share}] [expr {$unused_count - $needed}] \
    [expr {$spare_count - $unused_count}] $spare_count]

# B0 takes its gates from these spares and adds no instance.
set left [expr {$unused_count - $b0_gates}]
set share_b0 [expr {$instance_count ? double($left) / $instance_count : 0}]
item spare_share_b0 [expr {$instance_count && $share_b0 >= $spare_share}] \
  [format "%d unused spares after B0 takes %d, %.3f%% (%.0f%%), margin %d spares" \
    $left $b0_gates [expr {100 * $share_b0}] [expr {100 * $spare_share}] [expr {$left - $needed}]]

set wanted {INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 OR4x1 AO22x1 AOI22x1 OAI22x1 XOR2x1 AO22x2 TIEHIx1 TIELOx1 SDFHx1}
set reach_faults {}
set worst_all 0
foreach type $wanted {
  if {![dict exists $types $type]} {
    lappend reach_faults "$type missing"
    continue
  }
  set buckets {}
  foreach point [dict get $types $type] {
    dict lappend buckets [expr {int(floor([lindex $point 0] / $spare_reach))}] $point
  }
  set worst 0
  foreach key [dict keys $logic] {
    lassign [split $key ,] x y
    set column [expr {int(floor($x / $spare_reach))}]
    set best 1e9
    foreach bucket [list [expr {$column - 1}] $column [expr {$column + 1}]] {
      if {![dict exists $buckets $bucket]} continue
      foreach point [dict get $buckets $bucket] {
        set best [expr {min($best, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
      }
    }
    if {$best > $spare_reach} {
      foreach point [dict get $types $type] {
        set best [expr {min($best, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
      }
    }
    set worst [expr {max($worst, $best)}]
  }
  # 0.71 um is the most the 1 um grid can hide
  set worst [expr {$worst + 0.71}]
  set worst_all [expr {max($worst_all, $worst)}]
  if {$worst > $spare_reach} { lappend reach_faults [format "%s %.1f um" $type $worst] }
}
item spare_reach [expr {![llength $reach_faults]}] \
  [format "%d types, farthest logic %.1f um from an unused spare of some type (%.0f um)%s" [llength $wanted] $worst_all $spare_reach \
    [expr {[llength $reach_faults] ? ", [join $reach_faults {, }]" : ""}]]

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
