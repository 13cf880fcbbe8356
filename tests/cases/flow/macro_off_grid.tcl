read_db $::env(SOURCE)

# The platform's grid is one database unit, so no placement can miss it. The case coarsens the
# grid to 5 nm, which the macros' positions miss.
[ord::get_db_tech] setManufacturingGrid 5

write_db $::env(RESULTS)/scan_swap.odb
