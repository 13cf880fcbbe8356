read_db $::env(SOURCE)
source tests/cases/flow/first_macro.tcl

# its east edge passes the die's by one micron
set die [[ord::get_db_block] getDieArea]
set box [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[$die xMax] - [$box getDX] + 1000}] [$box yMin]
$macro setPlacementStatus FIRM

write_db $::env(RESULTS)/scan_swap.odb
