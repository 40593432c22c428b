# Run-time copies of the kit's cell models for the scan shift simulation, in every Vt.
# Usage: tclsh scripts/scan_models.tcl OUTDIR
#
# Specify blocks go, since Icarus rejects some of their paths, and with them the delayed copies of the
# inputs that $setuphold drove, which become plain assigns. Flop and latch outputs get 50 ps so that
# flops behind clock gates sample before their neighbours change.

set out [lindex $argv 0]
set kit $::env(FLOW_HOME)/platforms/asap7/verilog
file mkdir $out

proc convert {text vt} {
  set lines {}
  set timing 0
  foreach line [split $text \n] {
    if {[regexp {^\s*specify\M} $line]} { set timing 1 }
    if {$timing} {
      if {[regexp {^\s*endspecify\M} $line]} { set timing 0 }
      continue
    }
    if {[regexp {^(\s*)buf \((QN?), (.*)$} $line -> indent output rest]} {
      set line "${indent}buf #0.05 ($output, $rest"
    }
    lappend lines $line
    if {[regexp {^(\s*)wire (delayed_[^;]*);} $line -> indent names]} {
      foreach name [split [string map {" " ""} $names] ,] {
        if {[string match *__bar $name]} continue
        lappend lines "${indent}assign $name = [string range $name 8 end];"
      }
    }
  }
  return [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] [join $lines \n]]
}

foreach vt {L R SL} {
  foreach source [concat [glob $kit/stdcell/asap7sc7p5t_*.v] [list $kit/stdcell/empty.v]] {
    set handle [open $source]
    set text [read $handle]
    close $handle
    set handle [open [file join $out [file rootname [file tail $source]]_$vt.v] w]
    puts $handle [convert $text $vt]
    close $handle
  }
}

set handle [open $kit/fakeram7_256x32.v]
set text [read $handle]
close $handle
set handle [open [file join $out fakeram7_256x32.v] w]
puts $handle [convert $text R]
close $handle
