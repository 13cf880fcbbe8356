`verilator_config
lint_off -file "*tests/unit/top/*"
lint_off -rule UNUSEDPARAM -file "*rtl/hitbuf_pkg.sv"
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
