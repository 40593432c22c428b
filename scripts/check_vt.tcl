# Vt mix of the standard cells in a tile database (openroad)

# The latest stage of the flow that exists is counted unless CHECK_VT_DB names a database. A later stage
# older than the placed database is left over from an earlier run, so it is passed over.
set flow_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
if {[info exists ::env(CHECK_VT_DB)] && $::env(CHECK_VT_DB) ne ""} {
  set db_file $::env(CHECK_VT_DB)
} else {
  set db_file $flow_dir/3_place.odb
  foreach stage {6_final 5_route 4_cts} {
    set candidate $flow_dir/$stage.odb
    if {[file exists $candidate] && (![file exists $db_file] || [file mtime $candidate] >= [file mtime $db_file])} {
      set db_file $candidate
      break
    }
  }
}
if {![file readable $db_file]} {
  puts "FAIL inputs      $db_file is missing"
  exit 1
}

# limit from the specification
set slvt_limit 0.35

set db [odb::dbDatabase_create]
odb::read_db $db $db_file
set block [[$db getChip] getBlock]
puts "database         $db_file"

# Count by master suffix
array set count {L 0 R 0 SL 0}
set unknown {}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(BLOCK|PAD|COVER|RING|ENDCAP|CORE_WELLTAP|CORE_SPACER)} [$master getType]] ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr skipped
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    incr count($vt)
  } else {
    lappend unknown $name
  }
}

set total [expr {$count(L) + $count(R) + $count(SL)}]
if {[llength $unknown] > 0} {
  puts "FAIL inputs      [llength $unknown] cells without a Vt suffix, first [lindex $unknown 0]"
  exit 1
}
if {$total == 0} {
  puts "FAIL inputs      no standard cells in $db_file"
  exit 1
}

puts [format "cells            %d counted, %d taps, fill, decap and macros left out" $total $skipped]
foreach {vt label} {L LVT R RVT SL SLVT} {
  puts [format "%-16s %6d  %5.1f%%" $label $count($vt) [expr {100.0 * $count($vt) / $total}]]
}

set share [expr {double($count(SL)) / $total}]
set result [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
puts [format "%s slvt_share   %.1f%% of cells, limit %.0f%%" $result [expr {100.0 * $share}] [expr {100.0 * $slvt_limit}]]
exit [expr {$result eq "PASS" ? 0 : 1}]
