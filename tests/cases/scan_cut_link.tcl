# Deliberately broken scan chain: SI of the middle flop of chain 3 is cut from its neighbour and tied low

set block [ord::get_db_block]
set handle [open $::env(SCAN_CHAINS)]
set flops {}
set chain ""
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {$chain eq "3" && [string trim $line] ne ""} { lappend flops [string trim $line] }
}
close $handle
if {![llength $flops]} { error "scan_cut_link: chain 3 not found in $::env(SCAN_CHAINS)" }

set target [lindex $flops [expr {[llength $flops] / 2}]]
set inst ""
foreach candidate [$block getInsts] {
  if {[string map {\\ ""} [$candidate getName]] eq $target} { set inst $candidate; break }
}
if {$inst eq ""} { error "scan_cut_link: $target is not in the database" }

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_cut_tie]
set low [odb::dbNet_create $block scan_cut_low]
[$tie findITerm L] connect $low
set scan_input [$inst findITerm SI]
$scan_input disconnect
$scan_input connect $low
puts "scan_cut_link: SI of $target tied low"
