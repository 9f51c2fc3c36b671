read_db $::env(SCAN_CUT_DESIGN)
set block [ord::get_db_block]

# scan input of the first scan flop, left open
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$inst findITerm SCE] ne "NULL"} break
}
set net [$scan_input getNet]
$scan_input disconnect
puts "disconnected [$inst getName]/SCD from [$net getName]"

write_db $::env(SCAN_CUT_BAD)
