# ASAP7 views, read in place from the installed platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master fakeram7_256x32
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib

# corner names and their Liberty tags
array set corner_tag {slow SS fast FF typical TT}

# Vt tags are L, R and SL, as in the cell names
proc cell_lef {vt} {
  return $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc cell_libs {corner vt} {
  set tag $::corner_tag($corner)
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz
  }
  lappend files $dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  return $files
}
