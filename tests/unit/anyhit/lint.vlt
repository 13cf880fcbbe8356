`verilator_config

// the package serves every level
lint_off -rule UNUSEDPARAM -file "*rtl/hitbuf_pkg.sv"

// scan chains are stitched in layout, so scan_in stays unread in the rtl
lint_off -rule UNUSEDSIGNAL -file "*rtl/hitbuf_anyhit.sv" -match "*scan_in*"

// the table's upper bits are written 0 and never read
lint_off -rule UNUSEDSIGNAL -file "*rtl/ah_tags.sv" -match "*read_word*"

// the kit's cell models are read as they are
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -file "*/platforms/asap7/verilog/stdcell/*"

// the macro model is the bench's own, and only its start-up check sets a declared count
lint_off -rule PROCASSINIT -file "*tb/fakeregfile_128x64.sv"

// the wrapper's checks arm on a declared flag that loads nothing else, which synthesis leaves out
lint_off -rule PROCASSINIT -file "*rtl/hitbuf_regfile.sv" -match "*reset_seen*"
