rtl/hitbuf_pkg.sv
rtl/hitbuf_skid.sv
rtl/hitbuf_regfile.sv
rtl/hitbuf_clock_gate.sv
rtl/bank_dreg.sv
rtl/bank_commit.sv
rtl/bank_kind_decode.sv
rtl/bank_rsp.sv
rtl/bank_write.sv
rtl/bank_cstore.sv
rtl/bank_cbuf.sv
rtl/bank_ahq.sv
rtl/bank_ray.sv
rtl/bank_ret.sv
rtl/bank_du.sv
rtl/bank_events.sv
rtl/hitbuf_bank.sv
-f tests/unit/kit_cells.f
tb/fakeregfile_128x64.sv
tests/unit/bank/ICGx1_ASAP7_75t_R.sv
tests/unit/bank/bank_tb.sv
