# Scan chains stitched by location after global placement and spares: 8 chains in clk_core, 1 in clk_noc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set core_chains 8
set noc_chain 8
set chain_file [file join [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}] scan_chains.txt]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]

# ports by their plain names, whether the netlist kept buses or split them
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [string map {\\ ""} [$bterm getName]] $bterm
}
foreach name {scan_en clk_core clk_noc} {
  if {![dict exists $ports $name]} { error "scan_stitch: no port $name" }
}
set scan_enable [[dict get $ports scan_en] getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [string map {\\ ""} [$bterm getName]] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc centre {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_centre {bterm dbu} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return {0.0 0.0}
}

# Serpentine along x: bins of about eight flops, walked up and down in turn, so each hop stays short.
proc serpentine {flops} {
  set by_x [lsort -real -index 1 $flops]
  set order {}
  set upward 1
  for {set start 0} {$start < [llength $by_x]} {incr start 8} {
    set bin [lsort -real -index 2 [lrange $by_x $start [expr {$start + 7}]]]
    if {!$upward} { set bin [lreverse $bin] }
    lappend order {*}$bin
    set upward [expr {!$upward}]
  }
  return $order
}

# scan flops by clock
set by_clock {clk_core {} clk_noc {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $by_clock $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', not from clk_core or clk_noc"
  }
  dict lappend by_clock $clock [list $inst {*}[centre $inst $dbu]]
}

# clk_core flops in horizontal bands of equal count, each band one chain from west to east;
# the bands go to the chains in the order of their pins' heights
set core_flops [lsort -real -index 2 [dict get $by_clock clk_core]]
set band_size [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
set pin_heights {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set in_y [lindex [pin_centre [dict get $ports scan_in\[$chain\]] $dbu] 1]
  set out_y [lindex [pin_centre [dict get $ports scan_out\[$chain\]] $dbu] 1]
  lappend pin_heights [list $chain [expr {($in_y + $out_y) / 2.0}]]
}
set chains {}
set band 0
foreach entry [lsort -real -index 1 $pin_heights] {
  set chain [lindex $entry 0]
  set members [lrange $core_flops [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
  dict set chains $chain [list clk_core [lmap flop [serpentine $members] {lindex $flop 0}]]
  incr band
}
dict set chains $noc_chain [list clk_noc [lmap flop [serpentine [dict get $by_clock clk_noc]] {lindex $flop 0}]]

# a buffer placed on a port's pin, between the port net and a new net
proc port_buffer {block master bterm name dbu} {
  set buffer [odb::dbInst_create $block $master $name]
  lassign [pin_centre $bterm $dbu] x y
  set core [$block getCoreArea]
  set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set file [open $chain_file w]
puts $file "# chain clock length inverted scan_in scan_out, then the flops from scan_in to scan_out"
puts $file "# Every hop from QN to SI inverts, so scan_out shows the scan_in bit inverted when the length is odd."
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock flops
  if {![llength $flops]} { error "scan_stitch: chain $chain has no flops" }
  set in_port [dict get $ports scan_in\[$chain\]]
  set out_port [dict get $ports scan_out\[$chain\]]

  # scan_in to the first SI, through the port's input buffer (one is added if the flow placed none)
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_${chain}_port]
    $in_port connect $in_net
  }
  set loads {}
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  set buffer [lindex $loads 0]
  if {[llength $loads] == 1 && [string match BUF* [[$buffer getMaster] getName]]
      && [[$buffer getFirstOutput] getNet] ne "NULL"} {
    set source [[$buffer getFirstOutput] getNet]
  } else {
    set buffer [port_buffer $block $buffer_master $in_port scan_in_${chain}_buffer $dbu]
    set source [odb::dbNet_create $block scan_in_${chain}_buffered]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $source
  }

  # QN of each flop to SI of the next
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    set tie_net [$scan_input getNet]
    if {$tie_net ne "NULL" && [$tie_net isDoNotTouch]} {
      # spare flops hang on their cluster's dont_touch tie net
      $tie_net setDoNotTouch 0
      $scan_input disconnect
      $tie_net setDoNotTouch 1
    } else {
      $scan_input disconnect
    }
    $scan_input connect $source
    set output [$flop findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $source
    }
  }

  # Last QN to scan_out, through the port's output buffer. The RTL ties scan_out low, so the tie that drove
  # the buffer or the port is removed once nothing else hangs on it.
  set out_net [$out_port getNet]
  set driver [expr {$out_net eq "NULL" ? "" : [driver_of $out_net]}]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && [llength [$out_net getITerms]] == 1} {
    set buffer [$driver getInst]
    set old_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  } else {
    set old_net $out_net
    if {$out_net ne "NULL"} {
      $out_port disconnect
      if {[$out_net getName] eq [$out_port getName]} { $out_net rename scan_out_${chain}_tie }
    }
    set out_net [odb::dbNet_create $block [$out_port getName]]
    $out_port connect $out_net
    set buffer [port_buffer $block $buffer_master $out_port scan_out_${chain}_buffer $dbu]
    [$buffer findITerm Y] connect $out_net
  }
  # The last flop of a chain may hold data that no reset clears, so scan_out
  # is gated with scan_en: it reads 0 in functional mode instead of unknown.
  set gate [odb::dbInst_create $block $gate_master scan_out_${chain}_gate]
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block scan_out_${chain}_gated]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
    set tie [driver_of $old_net]
    if {$tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $old_net
  }

  set length [llength $flops]
  puts $file "chain $chain $clock $length [expr {$length % 2}] scan_in\[$chain\] scan_out\[$chain\]"
  foreach flop $flops {
    puts $file "  [string map {\\ ""} [$flop getName]]"
  }
  puts [format "scan_stitch: chain %d on %s, %d flops" $chain $clock $length]
}
close $file

# clock gates pass the clock while shifting
set gates 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr moved
  }
}
puts "scan_stitch: $gates clock gates, $moved of them moved onto scan_en"

if {[llength [$block getGlobalConnects]]} { global_connect }
puts "scan_stitch: chain order in $chain_file"
