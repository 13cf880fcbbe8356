rtl/hitbuf_pkg.sv
rtl/hitbuf_clock_gate.sv
rtl/hitbuf_sync.sv
rtl/hitbuf_skid.sv
rtl/hitbuf_counter.sv
rtl/hitbuf_reg_port.sv
rtl/csr_error_enable.sv
rtl/hitbuf_revision.sv
rtl/hitbuf_csr.sv
rtl/hitbuf_end_queue.sv
rtl/hitbuf_xbar.sv
rtl/hitbuf_alloc.sv
rtl/hitbuf_ret.sv
rtl/hitbuf_dupd.sv
rtl/hitbuf.sv
-f tests/unit/kit_cells.f
