`verilator_config

// the package serves every level
lint_off -rule UNUSEDPARAM -file "*rtl/hitbuf_pkg.sv"

// scan chains are stitched in layout, so scan_in stays unread in the rtl
lint_off -rule UNUSEDSIGNAL -file "*rtl/hitbuf_anyhit.sv" -match "*scan_in*"

// the table's upper bits are written 0 and never read
lint_off -rule UNUSEDSIGNAL -file "*rtl/ah_tags.sv" -match "*read_word*"
