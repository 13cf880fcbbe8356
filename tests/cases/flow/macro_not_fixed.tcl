read_db $::env(SOURCE)
source tests/cases/flow/first_macro.tcl

$macro setPlacementStatus PLACED

write_db $::env(RESULTS)/scan_swap.odb
