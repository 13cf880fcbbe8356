rtl/ah_arb.sv
rtl/ah_first_free.sv
rtl/ah_out.sv
rtl/ah_kind_decode.sv
rtl/ah_rsp.sv
rtl/ah_send.sv
rtl/ah_tags.sv
rtl/bank_ahq.sv
rtl/bank_cbuf.sv
rtl/bank_commit.sv
rtl/bank_cstore.sv
rtl/bank_dreg.sv
rtl/bank_du.sv
rtl/bank_events.sv
rtl/bank_ray.sv
rtl/bank_ret.sv
rtl/bank_kind_decode.sv
rtl/bank_rsp.sv
rtl/bank_write.sv
rtl/hitbuf_regfile.sv
rtl/hitbuf_bank.sv
rtl/hitbuf_anyhit.sv
tb/fakeregfile_128x64.sv
tests/unit/top/ICGx1_ASAP7_75t_R.sv
