# Flat synthesis of the tile at the slow corner
yosys -import

source flow/lib/platform.tcl
source flow/cgra_tile/setup.tcl

set out $::env(FLOW_BUILD)
set reports $out/reports
file mkdir $reports

# views
set libs [concat [cell_libs slow $synth_vt] [list $macro_lib]]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set lib_args {}
set dont_use_args {}
foreach lib [cell_libs slow $synth_vt] {
  lappend lib_args -liberty $lib
}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# elaborate
# clock_gate is kept as a black box here and becomes the kit's ICG below,
# so its latch model never reaches the netlist.
read_slang --top $design --ignore-assertions --blackboxed-module clock_gate {*}$::env(RTL_FILES)
hierarchy -check -top $design
techmap -map flow/scripts/clock_gate_map.v

# generic logic
synth -top $design -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge
tee -o $reports/synth_check.txt check

# flops
dfflibmap -liberty [lindex [cell_libs slow $synth_vt] end] {*}$dont_use_args
opt
setundef -zero

# gates
set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$synth_vt"
puts $handle "set_load 3.9"
close $handle
abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
  -D $synth_period_ps -constr $constr {*}$lib_args {*}$dont_use_args

# tidy
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$synth_vt H -locell TIELOx1_ASAP7_75t_$synth_vt L
insbuf -buf BUFx2_ASAP7_75t_$synth_vt A Y
check -assert -mapped

# reports
tee -o $reports/synth_stat.txt stat {*}$lib_args -liberty $macro_lib

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
