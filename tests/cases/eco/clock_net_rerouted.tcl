# one net of the clock tree loses its routed wire, as if the ECO's router had ripped it up
read_db $::env(SOURCE)
set block [ord::get_db_block]

set victim ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] == 0 && [$net getWire] ne "NULL"} {
    set victim $net
    break
  }
}
odb::dbWire_destroy [$victim getWire]
puts "unrouted [$victim getName]"

write_db $::env(RESULTS)/final.odb
