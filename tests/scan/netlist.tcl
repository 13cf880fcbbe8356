read_db $::env(LEVEL_DB)
set block [ord::get_db_block]

# physical cells have no function
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
