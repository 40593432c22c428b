# A0's final netlist, its cell places and its free spares, for the B0 patch (openroad)
source flow/lib/platform.tcl

set out $::env(B0_BUILD)
read_db $::env(B0_A0_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Taps, fill and decap have no function and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/a0.v

# A spare is free while its inputs are on a cluster's tie net (a flop: its D) and a gate drives nothing.
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK SE SI}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} { return 0 }
    } elseif {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential]} {
      if {[$iterm getNet] ne "NULL"} { return 0 }
    }
  }
  return 1
}

set handle [open $out/a0_cells.txt w]
set free 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[regexp {^spare_\d+_[A-Za-z0-9]+_\d+$} $name]} {
    set state [expr {[free_spare $inst] ? "free" : "used"}]
    if {$state eq "free"} { incr free }
    puts $handle [format "spare %s %s %.3f %.3f %s" $name [$master getName] $x $y $state]
  } else {
    puts $handle [format "inst %s %s %.3f %.3f" $name [$master getName] $x $y]
  }
}
close $handle
puts "b0_dump: [llength [$block getInsts]] instances, $free free spares"
