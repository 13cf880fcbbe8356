`verilator_config
lint_off -file "*tests/unit/top/*"
lint_off -rule UNUSEDPARAM -file "*rtl/hitbuf_pkg.sv"
