# B0 against A0: spares used, no cell added, removed, moved or swapped, and the spares left (openroad)

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set a0_file [setting CHECK_A0_DB build/flow/6_final.odb]
set b0_file [setting CHECK_B0_DB build/b0/6_final.odb]

# targets of the specification
set gate_limit 30
set spare_share 0.02
set spare_reach 30.0
set wanted {INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 OR4x1 AO22x1 AOI22x1 OAI22x1 XOR2x1 AO22x2 TIEHIx1 TIELOx1 SDFHx1}

set failures 0
proc item {name passed figure} {
  puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} { incr ::failures }
}
proc plain {name} {
  return [string map {\\ ""} $name]
}

foreach file [list $a0_file $b0_file] {
  if {![file readable $file]} {
    puts "FAIL inputs               $file is missing"
    exit 1
  }
}

# A spare is free while its inputs are on a cluster's tie net (a flop: its D) and a gate drives nothing.
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} { return 0 }
    } elseif {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential]} {
      if {[$iterm getNet] ne "NULL"} { return 0 }
    }
  }
  return 1
}

# Each database in a block of its own, every instance by name with master, place and orientation
proc cells {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain [$inst getName]]
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set spare [expr {[regexp {^spare_\d+_\w+_\d+$} $name] ? ([free_spare $inst] ? "free" : "used") : "no"}]
    dict set cells $name [list [$master getName] $x $y [$inst getOrient] [$master getType] $centre $spare]
  }
  return [list $cells $dbu]
}
lassign [cells $a0_file] a0 dbu
lassign [cells $b0_file] b0

# Cells: none added, removed, moved, turned or swapped

set added {}
set removed {}
set moved {}
set swapped {}
dict for {name record} $a0 {
  if {![dict exists $b0 $name]} {
    lappend removed $name
    continue
  }
  lassign $record master x y orient
  lassign [dict get $b0 $name] b0_master b0_x b0_y b0_orient
  if {$master ne $b0_master} { lappend swapped "$name ($master to $b0_master)" }
  if {$x != $b0_x || $y != $b0_y || $orient ne $b0_orient} {
    lappend moved [format "%s (%.3f %.3f %s to %.3f %.3f %s)" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      $orient [expr {double($b0_x) / $dbu}] [expr {double($b0_y) / $dbu}] $b0_orient]
  }
}
dict for {name record} $b0 {
  if {![dict exists $a0 $name]} { lappend added $name }
}
proc listing {names} {
  return [expr {[llength $names] ? ": [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}]" : ""}]
}
item cells_added [expr {![llength $added]}] "[llength $added] of [dict size $b0] instances in B0[listing $added]"
item cells_removed [expr {![llength $removed]}] "[llength $removed] of [dict size $a0] instances of A0[listing $removed]"
item cells_moved [expr {![llength $moved]}] "[llength $moved] moved or turned[listing $moved]"
item cells_swapped [expr {![llength $swapped]}] "[llength $swapped] with another master[listing $swapped]"

# Spares used by the change

set used {}
dict for {name record} $b0 {
  if {[lindex $record 6] eq "used" && [dict exists $a0 $name] && [lindex [dict get $a0 $name] 6] eq "free"} {
    lappend used $name
  }
}
set types {}
foreach name $used {
  dict incr types [regsub {_ASAP7_75t_\w+$} [lindex [dict get $b0 $name] 0] ""]
}
item spares_used [expr {[llength $used] > 0 && [llength $used] <= $gate_limit}] \
  "[llength $used] spares (at most $gate_limit): [join [lmap {type count} $types {string cat $count " " $type}] {, }]"

# Spares left: share of all instances and reach of every type, as the floorplan check counts them

set free_types {}
set free_count 0
set instance_count 0
set logic {}
dict for {name record} $b0 {
  lassign $record master x y orient type centre spare
  if {$type eq "CORE_SPACER"} continue
  incr instance_count
  if {$spare eq "free"} {
    dict lappend free_types [regsub {_ASAP7_75t_\w+$} $master ""] $centre
    incr free_count
  } elseif {$type eq "CORE" && $spare eq "no"} {
    dict set logic [expr {round([lindex $centre 0])}],[expr {round([lindex $centre 1])}] 1
  }
}
set share [expr {$instance_count ? double($free_count) / $instance_count : 0}]
item spare_share [expr {$share >= $spare_share}] \
  [format "%d free spares in %d instances, %.2f%% (%.0f%%)" $free_count $instance_count [expr {100 * $share}] [expr {100 * $spare_share}]]

set reach_faults {}
set worst_all 0
foreach type $wanted {
  if {![dict exists $free_types $type]} {
    lappend reach_faults "$type none left"
    continue
  }
  set buckets {}
  foreach point [dict get $free_types $type] {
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
      foreach point [dict get $free_types $type] {
        set best [expr {min($best, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
      }
    }
    set worst [expr {max($worst, $best)}]
  }
  # 0.71 um is the most the 1 um grid of logic places can hide
  set worst [expr {$worst + 0.71}]
  set worst_all [expr {max($worst_all, $worst)}]
  if {$worst > $spare_reach} { lappend reach_faults [format "%s %.1f um" $type $worst] }
}
item spare_reach [expr {![llength $reach_faults]}] \
  [format "%d types, farthest logic %.1f um from a free spare of some type (%.0f um)%s" [llength $wanted] $worst_all \
    $spare_reach [expr {[llength $reach_faults] ? ", [join $reach_faults {, }]" : ""}]]

puts [expr {$failures ? "B0 GATES CHECK FAIL ($failures)" : "B0 GATES CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
