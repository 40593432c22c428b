# Scratch copy of a tile database with 40% of its standard cells on SLVT masters (openroad)

set source_file $::env(CHECK_VT_DB)
set bad_file $::env(CHECK_VT_BAD_DB)
set share 0.40

read_db $source_file
set db [ord::get_db]
set block [ord::get_db_block]
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# standard cells, counted as the check counts them
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(BLOCK|PAD|COVER|RING|ENDCAP|CORE_WELLTAP|CORE_SPACER)} [$master getType]] ||
      [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

set wanted [expr {int(ceil($share * [llength $cells]))}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
  incr slvt
  incr swapped
}
puts "swapped $swapped cells, $slvt of [llength $cells] now SLVT"
if {$slvt < $wanted} {
  puts "only $slvt cells could be put on SLVT, $wanted wanted"
  exit 1
}
write_db $bad_file
