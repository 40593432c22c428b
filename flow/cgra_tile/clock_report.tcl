# Clock tree report: insertion delay and skew per clock and corner, SRAM clock pins against their bank
# controllers, and the spread of the registers on port paths

set clock_skew_target 30.0
set clock_insertion_target 350.0

proc clock_latency_figures {clock corner} {
  tee -variable text -quiet [list report_clock_latency -clocks $clock -scenes $corner -include_internal_latency -digits 1]
  set lines [split $text "\n"]
  set rise [lsearch -regexp $lines {^rise -> rise}]
  set latency [lsearch -inline -regexp [lrange $lines $rise end] {^\s*-?[\d.]+\s+-?[\d.]+\s+latency$}]
  set skew [lsearch -inline -regexp [lrange $lines $rise end] {^\s*-?[\d.]+\s+skew$}]
  if {$rise < 0 || ![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $latency -> low high]
      || ![regexp {^\s*(-?[\d.]+)\s+skew} $skew -> spread]} {
    error "clock report: cannot read the latency of $clock at $corner:\n$text"
  }
  return [list $low $high $spread]
}

proc pin_arrivals {pins property} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin $property]
  }
  return $values
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean]
}

proc report_clock_tree {file} {
  set handle [open $file w]

  # whole trees
  puts $handle "Clock latency from the port to every sink, rise edge (report_clock_latency), ps"
  puts $handle [format "%-8s %-6s %9s %9s %9s  %s" clock corner min max skew targets]
  foreach clock {clk_core clk_noc} {
    foreach corner {slow fast} {
      lassign [clock_latency_figures $clock $corner] low high skew
      set verdict ""
      if {$corner eq "slow"} {
        set verdict [format "insertion %s, skew %s" \
          [expr {$high <= $::clock_insertion_target ? "met" : "MISSED"}] \
          [expr {$skew <= $::clock_skew_target ? "met" : "MISSED"}]]
      }
      puts $handle [format "%-8s %-6s %9.1f %9.1f %9.1f  %s" $clock $corner $low $high $skew $verdict]
    }
  }
  puts $handle ""
  foreach corner {slow fast} {
    tee -variable text -quiet [list report_clock_skew -setup -scenes $corner -digits 1]
    puts $handle "report_clock_skew -setup, $corner corner:\n[string trim $text]\n"
  }

  # per column and per unit, latest arrival at the slow corner and earliest at the fast one
  puts $handle "Sink arrivals by group, rise edge, ps: max over corners (slow), min over corners (fast)"
  puts $handle [format "%-40s %6s %8s %8s %8s %8s" group sinks slow_min slow_max fast_min fast_max]
  set groups [dict create]
  foreach clock {clk_core clk_noc} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set name [get_full_name $pin]
      if {[regexp {^(g_col\[\d\])\.u_column\.(u_pe_top|u_pe_bot|u_col_port|g_bank\[\d\])} $name -> col unit]} {
        set group "$clock $col.$unit"
      } elseif {[regexp {^(u_[a-z_]+)} $name -> unit]} {
        set group "$clock $unit"
      } else {
        set group "$clock other"
      }
      dict lappend groups $group $pin
    }
  }
  foreach group [lsort [dict keys $groups]] {
    set pins [dict get $groups $group]
    lassign [spread [pin_arrivals $pins arrival_max_rise]] slow_low slow_high
    lassign [spread [pin_arrivals $pins arrival_min_rise]] fast_low fast_high
    puts $handle [format "%-40s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $pins] $slow_low $slow_high $fast_low $fast_high]
  }
  puts $handle ""

  # SRAM clock pins against the registers of their own bank controller
  puts $handle "SRAM clock pin minus the mean of its bank controller's registers, ps"
  puts $handle [format "%-32s %8s %8s" bank slow fast]
  foreach pin [get_pins {g_col*u_macro/clk}] {
    set bank [regsub {\.u_sram\.u_macro/clk$} [get_full_name $pin] ""]
    set registers {}
    foreach register [all_registers -clock clk_core -clock_pins] {
      if {[string first "$bank." [get_full_name $register]] == 0 && ![string match *u_macro* [get_full_name $register]]} {
        lappend registers $register
      }
    }
    lassign [spread [pin_arrivals $registers arrival_max_rise]] - - slow_mean
    lassign [spread [pin_arrivals $registers arrival_min_rise]] - - fast_mean
    puts $handle [format "%-32s %8.1f %8.1f" $bank \
      [expr {[get_property $pin arrival_max_rise] - $slow_mean}] [expr {[get_property $pin arrival_min_rise] - $fast_mean}]]
  }
  puts $handle ""

  # registers on port paths, against their mean
  puts $handle "Registers on port paths: spread about their mean arrival, ps"
  foreach {label ports direction} {
    "s_axis inputs" {s_axis_* m_axis_tready} from
    "m_axis outputs" {m_axis_tdata* m_axis_tvalid m_axis_tlast s_axis_tready} to
  } {
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay max -scenes slow \
      -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set cells {}
    foreach path $paths {
      set pin [get_property $path [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]
      if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
      lappend cells [get_full_name $cell]
    }
    set pins {}
    foreach cell [lsort -unique $cells] {
      set clock_pin [get_pins -quiet "$cell/CLK"]
      if {[llength $clock_pin]} {
        lappend pins $clock_pin
      }
    }
    if {![llength $pins]} {
      error "clock report: no registers found on the $label"
    }
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      lassign [spread [pin_arrivals $pins $property]] low high mean
      puts $handle [format "%-16s %-5s %4d registers, mean %7.1f, from %+6.1f to %+6.1f" \
        $label $corner [llength $pins] $mean [expr {$low - $mean}] [expr {$high - $mean}]]
    }
  }
  close $handle
  puts [read [set handle [open $file]]][close $handle]
}

# Power of the clock network and the rest at SS, with the default activity of OpenSTA (clocks toggle,
# inputs at its default rate, scan held off): a tree-stage figure for comparing trees, not the workload's power.
proc report_tree_power {file} {
  # Scan is off in functional mode. Left at the default, scan_en made every flop follow its chain half the
  # time, and the chain order moved the figures.
  set_power_activity -input_ports [get_ports scan_en] -activity 0 -duty 0
  tee -variable text -quiet [list report_power -scene slow -digits 3]
  set handle [open $file w]
  puts $handle $text
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Total)\s} $line]} { puts "tree power: $line" }
  }
}
