# Deliberately wrong placement: a copy of the placed database with spares taken into logic
#
# SPARES_LEFT sets how many unused spares stay above 2% of the instances (-1 leaves the share just under 2%).
# The spares keep their names and places, so a count by name alone still passes.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set left_over [expr {[info exists ::env(SPARES_LEFT)] ? $::env(SPARES_LEFT) : -1}]

proc plain {name} {
  return [string map {\\ ""} $name]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# instances and spares, counted as the floorplan check counts them
set instance_count 0
set spares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  incr instance_count
  if {[regexp {^spare_\d+_\w+_\d+$} [plain [$inst getName]]]} { lappend spares $inst }
}
set floor [expr {int(ceil(0.02 * $instance_count))}]
set wanted [expr {[llength $spares] - $floor - $left_over}]
if {$wanted <= 0 || $wanted > [llength $spares]} {
  error "spares_connected: [llength $spares] spares, $floor needed, cannot leave $left_over over"
}

# logic outputs that feed at least one data pin, in 10 um buckets
set bucket_size [expr {10 * $dbu}]
set sources {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [string match spare_* [plain [$inst getName]]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set sink ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch] &&
        [[$iterm getMTerm] getName] ni {CLK SE SI} && ![string match spare_* [plain [[$iterm getInst] getName]]]} {
      set sink $iterm
      break
    }
  }
  if {$sink eq ""} continue
  lassign [centre $inst] x y
  dict lappend sources [expr {$x / $bucket_size}],[expr {$y / $bucket_size}] [list $net $sink]
}
proc nearby_source {inst} {
  lassign [centre $inst] x y
  set column [expr {$x / $::bucket_size}]
  set row [expr {$y / $::bucket_size}]
  for {set ring 0} {$ring < 50} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {![dict exists $::sources $i,$j] || ![llength [dict get $::sources $i,$j]]} continue
        set list [dict get $::sources $i,$j]
        dict set ::sources $i,$j [lrange $list 1 end]
        return [lindex $list 0]
      }
    }
  }
  error "spares_connected: no logic net near [plain [$inst getName]]"
}

# The tie nets and the spare gates are dont_touch, which blocks each edit, so both are released and set back.
proc edit_spare {inst script} {
  set held {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} { lappend held $net }
  }
  set was_held [$inst isDoNotTouch]
  foreach net $held { $net setDoNotTouch 0 }
  $inst setDoNotTouch 0
  uplevel 1 $script
  foreach net $held { $net setDoNotTouch 1 }
  $inst setDoNotTouch $was_held
}

# Three kinds of use in turn: a gate input moved off its tie onto a logic net, a gate output that takes
# over a logic pin, and a spare flop whose D pin leaves its tie. Tie-cell spares have no input and so only
# take the second kind.
set done {input 0 output 0 flop_d 0}
set turn 0
set used 0
foreach inst $spares {
  if {$used == $wanted} break
  set master [$inst getMaster]
  set kind [lindex {input output flop_d} [expr {$turn % 3}]]
  if {[$master isSequential]} {
    if {$kind ne "flop_d"} continue
  } elseif {$kind eq "flop_d"} {
    continue
  }
  if {$kind eq "input" && [regexp {^TIE} [$master getName]]} { set kind output }
  lassign [nearby_source $inst] net sink
  switch $kind {
    input {
      set pin ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set pin $iterm; break }
      }
      edit_spare $inst { $pin disconnect; $pin connect $net }
    }
    output {
      set output [$inst getFirstOutput]
      set new_net [odb::dbNet_create $block spare_taken_$used]
      edit_spare $inst { $output connect $new_net; $sink disconnect; $sink connect $new_net }
    }
    flop_d {
      set pin [$inst findITerm D]
      edit_spare $inst { $pin disconnect; $pin connect $net }
    }
  }
  dict incr done $kind
  incr used
  incr turn
}
if {$used != $wanted} { error "spares_connected: only $used of $wanted spares taken" }

# a count by name alone must still pass
set named_share [expr {double([llength $spares]) / $instance_count}]
if {$named_share < 0.02} { error "spares_connected: named spares are only [format %.2f%% [expr {100 * $named_share}]]" }
set unused [expr {[llength $spares] - $used}]
puts [format "spares_connected: %d of %d spares taken (%d inputs, %d outputs, %d flop D pins), named spares %.2f%% of %d instances, leaves %d unused" \
  $used [llength $spares] [dict get $done input] [dict get $done output] [dict get $done flop_d] \
  [expr {100 * $named_share}] $instance_count $unused]
write_db $::env(CHECK_BAD_DB)
