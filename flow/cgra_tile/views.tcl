# Hand-off views of cgra_tile: Liberty of one corner (VIEW_CORNER), the SDC of one mode (VIEW_MODE), or their checks
source flow/lib/platform.tcl
source flow/cgra_tile/setup.tcl
source flow/cgra_tile/setup_back.tcl

suppress_message STA 1212

set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$::env(FLOW_BUILD)/views"}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "model"}]

# Views are checked as text and through read_lef, with no design loaded.
if {$mode eq "check"} {
  set failures 0
  proc result {ok text} {
    if {$ok} {
      puts "pass $text"
    } else {
      puts "FAIL $text"
      incr ::failures
    }
  }

  proc read_file {path} {
    if {![file exists $path]} {
      result 0 "missing view $path"
      return ""
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
  }

  # The first table of timing_type $type on a pin, at the entry of index_1 nearest to $load (fF)
  proc arc_value {text pin type table {load 5.0}} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      return ""
    }
    set end [string first "pin(\"" $text [expr {$start + 1}]]
    if {$end < 0} {
      set end [string length $text]
    }
    set block [string range $text $start $end]
    set arc [string first "timing_type : $type;" $block]
    if {$arc < 0} {
      return ""
    }
    set body [string range $block $arc end]
    if {![regexp "$table\\(\[^)\]*\\) \\{(\[^\}\]*)\\}" $body -> group]} {
      return ""
    }
    regexp {values\("([^"]*)"\)} $group -> values
    set values [split [string map {" " ""} $values] ,]
    if {![regexp {index_1\("([^"]*)"\)} $group -> loads]} {
      return [lindex $values 0]
    }
    set best 0
    set loads [split [string map {" " ""} $loads] ,]
    for {set index 1} {$index < [llength $loads]} {incr index} {
      if {abs([lindex $loads $index] - $load) < abs([lindex $loads $best] - $load)} {
        set best $index
      }
    }
    return [lindex $values $best]
  }

  # Liberty, one file a corner
  # Each corner's own conditions, and five arcs that must fall from SS to TT to FF. The stream ports are
  # taken because their budgets are the ones the chip closes against.
  set conditions {ss {0.63 100} tt {0.7 25} ff {0.77 0}}
  set arcs {
    clock_to_output {m_axis_tvalid rising_edge cell_rise}
    hold {s_axis_tvalid hold_rising rise_constraint}
    insertion_core {clk_core max_clock_tree_path cell_rise}
    insertion_noc_min {clk_noc min_clock_tree_path cell_rise}
    insertion_noc {clk_noc max_clock_tree_path cell_rise}
  }
  set lib_pins {}
  foreach {tag condition} $conditions {
    set text [read_file $views/cgra_tile_$tag.lib]
    set name [expr {[regexp {library \(([^)]*)\)} $text -> value] ? $value : "none"}]
    result [expr {$name eq "cgra_tile_$tag"}] "cgra_tile_$tag.lib library name $name"
    set voltage [expr {[regexp {nom_voltage *: *([0-9.]+)} $text -> value] ? $value : "none"}]
    set temperature [expr {[regexp {nom_temperature *: *([0-9.-]+)} $text -> value] ? $value : "none"}]
    result [expr {$voltage == [lindex $condition 0] && $temperature == [lindex $condition 1]}] \
      "cgra_tile_$tag.lib at $voltage V and $temperature C, expected [join $condition { V and }] C"
    foreach {arc where} $arcs {
      set value [arc_value $text {*}$where]
      result [string is double -strict $value] "cgra_tile_$tag.lib $arc ([join $where { }]) reads '$value' ps"
      if {[string is double -strict $value]} {
        set figure($tag,$arc) $value
      }
    }
    set pins [lsort [regexp -all -inline {pin\("[^"]*"\)} $text]]
    if {$tag eq "ss"} {
      set lib_pins $pins
    } else {
      result [expr {$pins eq $lib_pins}] "cgra_tile_$tag.lib has the pins of cgra_tile_ss.lib"
    }
  }

  # Plausible at each corner: the output leaves after the clock reaches the first register, and no hold
  # requirement exceeds the latest clock arrival inside the block.
  foreach tag {ss tt ff} {
    if {[catch {
      result [expr {$figure($tag,clock_to_output) > $figure($tag,insertion_noc_min)
                    && $figure($tag,clock_to_output) < $figure($tag,insertion_noc) + 1000}] \
        "$tag clock to output $figure($tag,clock_to_output) ps after clk_noc's earliest leaf at $figure($tag,insertion_noc_min) ps"
      result [expr {$figure($tag,hold) > -200 && $figure($tag,hold) < $figure($tag,insertion_noc) + 50}] \
        "$tag hold $figure($tag,hold) ps within -200 ps and clk_noc's latest leaf at $figure($tag,insertion_noc) ps"
    }]} {
      result 0 "$tag arcs could not be compared"
    }
  }

  # A view written with another corner's delays repeats them, so every arc must move by 5% at least.
  foreach arc [dict keys $arcs] {
    if {[catch {
      set slow $figure(ss,$arc)
      set typical $figure(tt,$arc)
      set fast $figure(ff,$arc)
      result [expr {$slow > 1.05 * $typical && $typical > 1.05 * $fast}] \
        "$arc falls from SS to TT to FF: $slow, $typical, $fast ps"
    }]} {
      result 0 "$arc could not be compared across corners"
    }
  }

  # Abstract
  read_lef $tech_lef
  read_lef $views/cgra_tile.lef
  set master [[ord::get_db] findMaster cgra_tile]
  result [expr {$master ne "NULL" && $master ne ""}] "cgra_tile.lef holds the macro cgra_tile"
  set scale [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  puts "abstract [expr {$width / double($scale)}] x [expr {$height / double($scale)}] um"

  # Signal pins on the short edges and on the flow's pin layers, the clocks at mid-west, supplies on M9
  set clock_low [expr {$height / 2 - 2 * $scale}]
  set clock_high [expr {$height / 2 + 2 * $scale}]
  set lef_pins {}
  set count(west) 0
  set count(east) 0
  set wrong_side {}
  set wrong_layer {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend lef_pins "pin(\"$name\")"
    set layers {}
    set sides {}
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        lappend boxes $box
        if {[$box xMin] == 0} { lappend sides west }
        if {[$box xMax] == $width} { lappend sides east }
        if {[$box yMin] == 0} { lappend sides south }
        if {[$box yMax] == $height} { lappend sides north }
      }
    }
    set layers [lsort -unique $layers]
    set sides [lsort -unique $sides]

    if {[$mterm getSigType] in {POWER GROUND}} {
      result [expr {"M9" in $layers}] "supply pin $name has shapes on M9 (layers [join $layers { }])"
      continue
    }

    set expected none
    foreach pattern [concat $west_pins $clock_pins] {
      if {[string match $pattern $name]} { set expected west }
    }
    foreach pattern $east_pins {
      if {[string match $pattern $name]} { set expected east }
    }
    if {$sides eq $expected} {
      incr count($expected)
    } else {
      lappend wrong_side "$name ([expr {$sides eq {} ? {no edge} : $sides}], expected $expected)"
    }
    foreach layer $layers {
      if {$layer ni $pin_layers} {
        lappend wrong_layer "$name ($layer)"
      }
    }
    if {$name in $clock_pins} {
      set box [lindex $boxes 0]
      result [expr {[$box yMin] >= $clock_low && [$box yMax] <= $clock_high}] \
        "clock pin $name at y = [expr {[$box yMin] / double($scale)}] um, within 2 um of mid-west"
    }
  }
  result [expr {$count(west) > 0 && $count(east) > 0 && $wrong_side eq {}}] \
    "$count(west) west and $count(east) east pins on their edges, [llength $wrong_side] elsewhere [lrange $wrong_side 0 5]"
  set elsewhere {}
  foreach layer [lsort -unique [regexp -all -inline {M[0-9]+} $wrong_layer]] {
    lappend elsewhere "$layer [llength [lsearch -all $wrong_layer "* ($layer)"]]"
  }
  result [expr {$wrong_layer eq {}}] \
    "signal pins on [join $pin_layers { or }], [llength $wrong_layer] elsewhere ([join $elsewhere {, }]) [lrange $wrong_layer 0 3]"
  set missing {}
  foreach pin $lib_pins {
    if {$pin ni $lef_pins} { lappend missing $pin }
  }
  set extra {}
  foreach pin $lef_pins {
    if {$pin ni $lib_pins} { lappend extra $pin }
  }
  result [expr {[llength $lef_pins] > 2 && $missing eq {} && $extra eq {}}] \
    "[llength $lef_pins] pins in the abstract and [llength $lib_pins] in the Liberty,\
     [llength $missing] missing, [llength $extra] extra [lrange [concat $missing $extra] 0 3]"

  # SDC of each mode
  # write_sdc gives plain commands and object queries. Anything else, or a $ outside braces, is a helper
  # left unresolved.
  foreach {sdc_mode scan_enable} {func 0 shift 1} {
    set text [read_file $views/cgra_tile.$sdc_mode.sdc]
    set commands 0
    set bad 0
    foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      incr commands
      while {[regsub -all {\{[^{}]*\}} $line {} line]} {}
      set command [lindex [split [string trim $line]] 0]
      set queries [regexp -all -inline {\[\s*[^][\s]+} $line]
      set queries [lsearch -all -inline -not -regexp $queries {^\[\s*(get_[a-z_]+|all_[a-z_]+|list)$}]
      if {![regexp {^(set_[a-z_]+|create_clock|create_generated_clock|current_design|group_path)$} $command]
          || [string first "\$" $line] >= 0 || $queries ne {}} {
        if {$bad < 3} {
          result 0 "cgra_tile.$sdc_mode.sdc command $commands is not a plain constraint: [string range $line 0 80]"
        }
        incr bad
      }
    }
    result [expr {$text ne "" && $bad == 0}] "cgra_tile.$sdc_mode.sdc: $commands commands, $bad not plain constraints"
    foreach clock {clk_core clk_noc} {
      result [regexp "create_clock -name $clock " $text] "cgra_tile.$sdc_mode.sdc creates $clock"
    }
    result [regexp "set_case_analysis $scan_enable \\\[get_ports \\{scan_en\\}\\\]" $text] \
      "cgra_tile.$sdc_mode.sdc holds scan_en at $scan_enable"
  }

  puts "views check: $failures failed"
  exit [expr {$failures > 0}]
}

set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1

# one corner only: with several loaded, every view would take the slow corner's clock-to-output
define_corners $corner
foreach vt $back_vts {
  foreach lib [cell_libs $corner $vt] {
    read_liberty $lib
  }
}
read_liberty $macro_lib
read_db $::env(FLOW_BUILD)/6_final.odb
read_spef $::env(FLOW_BUILD)/6_final.spef

# mode constraints with the helpers resolved
if {$mode ne "model"} {
  read_sdc constraints/cgra_tile.$mode.sdc
  write_sdc -digits 3 $views/cgra_tile.$mode.sdc
  exit
}

# The model's SDC leaves out the port driver, which write_timing_model would count into every arc.
set source [open constraints/cgra_tile.func.sdc]
set sdc $views/model_$corner.sdc
set copy [open $sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $sdc
file delete $sdc

# write_timing_model adds the source latency into the model
set_clock_latency -source 0 [all_clocks]
set tag [string tolower $corner_tag($corner)]
write_timing_model -library_name cgra_tile_$tag -cell_name cgra_tile $views/cgra_tile_$tag.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/cgra_tile.lef
}
