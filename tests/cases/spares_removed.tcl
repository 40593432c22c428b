# Deliberately wrong placement: a copy of the placed database without its combinational spare cells

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc spare_counts {block} {
  set total 0
  set flops 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_\w+_\d+$} [string map {\\ ""} [$inst getName]]]} continue
    incr total
    if {[[$inst getMaster] isSequential]} { incr flops }
  }
  return [list $total $flops]
}
lassign [spare_counts $block] before flops

# Spare flops stay, because they are links of the scan chains.
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\w+_\d+$} [string map {\\ ""} [$inst getName]]]} continue
  if {[[$inst getMaster] isSequential]} continue
  # The tie nets are dont_touch, which blocks the disconnect, so each is released and set back.
  set held {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} { lappend held $net }
  }
  foreach net $held { $net setDoNotTouch 0 }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach net $held { $net setDoNotTouch 1 }
  incr removed
}

lassign [spare_counts $block] after
if {!$removed || $after != $flops || $before - $after != $removed} {
  error "spares_removed: $before spares before, $after after, $removed removed"
}
puts "spares_removed: $removed of $before spare cells removed, $after spare flops left"
write_db $::env(CHECK_BAD_DB)
