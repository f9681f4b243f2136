# A copy of a finished database with one signal net's wires removed and
# one cell's supply pin taken off its net; check_final must fail on both.
source flow/common/load.tcl
read_db $build/final/final.odb
set block [ord::get_db_block]

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    odb::dbWire_destroy [$net getWire]
    puts "damage: wires of [$net getName] removed"
    break
  }
}

foreach inst [$block getInsts] {
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL" && ![[$inst getMaster] isBlock]} {
    $iterm disconnect
    puts "damage: [$inst getName]/VDD disconnected"
    break
  }
}

write_db $::env(OUT_DB)
