# The B0 cones mapped onto the spare cell types, with the fewest cells of a few ABC scripts (yosys -c)
yosys -import

source flow/lib/platform.tcl

set out $::env(B0_BUILD)

# The spare types as a genlib of unit area, written by b0_cones.py, so that the mapper counts cells
set genlib $out/b0_spares.genlib

read_verilog $out/b0_cone.v
hierarchy -top b0_patch
yosys proc
techmap
opt
design -save cone

set scripts {
  "+strash;dch,-f;amap;topo"
  "+strash;ifraig;dc2;dch,-f;amap;topo"
  "+strash;fraig;dch,-f;amap,-F,20,-A,30;topo"
  "+strash;dch,-f;map,-a;topo"
}
set best {}
set best_count 1000000
set index 0
foreach script $scripts {
  design -load cone
  abc -script $script -genlib $genlib
  opt_clean -purge
  tee -q -o $out/b0_map_$index.txt stat
  set handle [open $out/b0_map_$index.txt]
  set text [read $handle]
  close $handle
  if {![regexp {(\d+)\s+cells} $text -> count]} { error "b0_map: no cell count for $script" }
  puts "b0_map: $count cells with $script"
  if {$count < $best_count} {
    set best_count $count
    set best $index
    write_verilog -noattr $out/b0_mapped.v
  }
  incr index
}
puts "b0_map: [lindex $scripts $best] kept, $best_count cells"
