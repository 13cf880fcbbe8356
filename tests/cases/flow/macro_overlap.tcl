read_db $::env(SOURCE)
source tests/cases/flow/first_macro.tcl

# it moves half its width onto its neighbour
set box [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[$box xMin] + [$box getDX] / 2}] [$box yMin]
$macro setPlacementStatus FIRM

write_db $::env(RESULTS)/scan_swap.odb
