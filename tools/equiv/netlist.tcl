# reads LEVEL_DB and writes NETLIST for the equivalence check
read_db $::env(LEVEL_DB)
set block [ord::get_db_block]

# the chains are not stitched yet, so the scan outputs are left out on both sides
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# physical cells have no function and no liberty view
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    lappend physical $master
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
