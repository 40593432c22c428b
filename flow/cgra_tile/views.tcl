# Hand-off views of cgra_tile in a session of one corner (VIEW_CORNER): Liberty and SPEF, at the slow
# corner also the abstract, or with VIEW_MODE the SDC of that mode
source flow/lib/platform.tcl
source flow/cgra_tile/setup.tcl
source flow/cgra_tile/setup_back.tcl

set corner $::env(VIEW_CORNER)
set views $::env(FLOW_BUILD)/views
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "model"}]
set ::clock_tree_built 1

# one corner only: with several loaded, every view would take the slow corner's clock-to-output
define_corners $corner
foreach vt $back_vts {
  foreach lib [cell_libs $corner $vt] {
    read_liberty $lib
  }
}
read_liberty [lsearch -inline [cell_libs $corner R] *INVBUF*]
read_liberty $macro_lib
read_db $::env(FLOW_BUILD)/6_final.odb
read_spef $::env(FLOW_BUILD)/6_final.spef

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
write_timing_model -library_name cgra_tile_$corner -cell_name cgra_tile $views/cgra_tile_$corner.lib
# ASAP7 has one set of extraction rules, so both corners' SPEF hold the same values.
file copy -force $::env(FLOW_BUILD)/6_final.spef $views/cgra_tile_$corner.spef
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/cgra_tile.lef
}
