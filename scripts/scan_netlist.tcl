# Netlist of a placed database for the scan shift simulation; SCAN_EDIT names a script that damages it on purpose

read_db $::env(SCAN_ODB)
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}
write_verilog $::env(SCAN_NETLIST)
