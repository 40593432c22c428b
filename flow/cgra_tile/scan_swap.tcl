# Scan replacement after floorplan: plain flops become SDFH scan flops of the same Vt and drive

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer flops stay plain and never join a chain, because a chain that passes through a first stage
# breaks the crossing check and loads the metastable node.
set synchronizer_patterns {
  u_rst_core_core.* u_rst_core_noc.* u_rst_noc_noc.* u_rst_noc_core.*
  u_noc_rx.u_sync_* u_noc_tx.u_sync_*
}

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan_swap: port scan_en is missing or has no net"
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
set kept {}
set other_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set name [$inst getName]
  set plain_name [string map {\\ ""} $name]

  set synchronizer 0
  foreach pattern $synchronizer_patterns {
    if {[string match $pattern $plain_name]} { set synchronizer 1; break }
  }
  if {$synchronizer} {
    lappend kept $plain_name
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    lappend other_flops "$plain_name ([$master getName])"
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for $plain_name" }

  # dbInst swapMaster refuses masters with more pins (ODB-0045), so the flop is rebuilt under its own name
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${plain_name}_qn"]
  }
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} { [$scan findITerm $pin] connect [dict get $nets $pin] }
  }
  [$scan findITerm SE] connect $scan_enable

  # SI rides on the flop's own output until the chains are stitched after placement, so it pulls no cells together
  [$scan findITerm SI] connect [dict get $nets QN]

  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

if {[llength [$block getGlobalConnects]]} { global_connect }

puts "scan_swap: $swapped flops replaced by SDFH, [llength $kept] synchronizer flops kept plain"
foreach name [lsort $kept] { puts "scan_swap:   synchronizer $name" }
foreach entry [lsort $other_flops] { puts "scan_swap: WARNING sequential cell left without scan: $entry" }
