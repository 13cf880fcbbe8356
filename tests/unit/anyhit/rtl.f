rtl/hitbuf_pkg.sv
rtl/hitbuf_skid.sv
rtl/hitbuf_clock_gate.sv
rtl/hitbuf_regfile.sv
tb/fakeregfile_128x64.sv
tb/kit/ICGx1_ASAP7_75t_R.sv
rtl/ah_first_free.sv
rtl/ah_arb.sv
rtl/ah_tags.sv
rtl/ah_out.sv
rtl/ah_send.sv
rtl/ah_kind_decode.sv
rtl/ah_rsp.sv
rtl/hitbuf_anyhit.sv
-f tests/unit/kit_cells.f
