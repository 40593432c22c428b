# The placed database with the SLVT abstracts added, so that timing repair may use them
source flow/lib/platform.tcl
read_db $::env(SLVT_INPUT)
read_lef [cell_lef SL]
write_db $::env(SLVT_OUTPUT)
