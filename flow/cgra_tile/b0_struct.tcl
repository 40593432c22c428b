# The B0 RTL as simple gates, before ABC restructures it, for the cones of the B0 patch (yosys -c)
# The passes are those of flow/scripts/synth.tcl up to the flops, so registers get the same names.
yosys -import

source flow/lib/platform.tcl
source flow/cgra_tile/setup.tcl

set out $::env(B0_BUILD)

# views
foreach lib [concat [cell_libs slow $synth_vt] [list $macro_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# elaborate
read_slang --top $design --ignore-assertions --blackboxed-module clock_gate {*}$::env(RTL_FILES)
hierarchy -check -top $design
techmap -map flow/scripts/clock_gate_map.v

# generic logic
synth -top $design -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print t:\$scopeinfo
renames -wire
opt -purge

# flops
dfflibmap -liberty [lindex [cell_libs slow $synth_vt] end] {*}$dont_use_args
opt
setundef -zero

write_verilog -noattr -noexpr -nohex -nodec $out/b0_struct.v
