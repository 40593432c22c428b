# Bad input for the flow checks: one macro turned R180 and one cell's VDD pin left open
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName]"
    break
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    puts "opened [$inst getName]/VDD"
    break
  }
}

write_db $::env(CHECK_BAD_DB)
