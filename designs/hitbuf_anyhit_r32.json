{
  "top": "hitbuf_anyhit",
  "files": [
    "rtl/hitbuf_pkg.sv",
    "rtl/hitbuf_clock_gate.sv",
    "rtl/hitbuf_regfile.sv",
    "rtl/hitbuf_skid.sv",
    "rtl/ah_first_free.sv",
    "rtl/ah_tags.sv",
    "rtl/ah_arb.sv",
    "rtl/ah_send.sv",
    "rtl/ah_kind_decode.sv",
    "rtl/ah_rsp.sv",
    "rtl/ah_out.sv",
    "rtl/hitbuf_anyhit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "defines": {
    "RAYS_PER_BANK": 32
  },
  "bench": {
    "top": "hitbuf_tb",
    "files": [
      "rtl/hitbuf_sync.sv",
      "rtl/hitbuf_clock_gate.sv",
      "rtl/hitbuf_counter.sv",
      "rtl/bank_dreg.sv",
      "rtl/bank_ray.sv",
      "rtl/bank_commit.sv",
      "rtl/bank_kind_decode.sv",
      "rtl/bank_rsp.sv",
      "rtl/bank_write.sv",
      "rtl/bank_cstore.sv",
      "rtl/bank_cbuf.sv",
      "rtl/bank_ahq.sv",
      "rtl/bank_ret.sv",
      "rtl/bank_du.sv",
      "rtl/bank_events.sv",
      "rtl/hitbuf_bank.sv",
      "rtl/hitbuf_end_queue.sv",
      "rtl/hitbuf_xbar.sv",
      "rtl/hitbuf_alloc.sv",
      "rtl/hitbuf_ret.sv",
      "rtl/hitbuf_dupd.sv",
      "rtl/hitbuf_reg_port.sv",
      "rtl/csr_error_enable.sv",
      "rtl/hitbuf_revision.sv",
      "rtl/hitbuf_csr.sv",
      "rtl/hitbuf.sv",
      "model/hitbuf_model_pkg.sv",
      "tb/hitbuf_tb_pkg.sv",
      "tb/hitbuf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_anyhit",
    "plusargs": [
      "+test=workload",
      "+test=random_banks",
      "+test=directed",
      "+test=anyhit",
      "+test=limits",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/hitbuf_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/hitbuf_anyhit.tcl",
    "sdc": [
      "constraints/hitbuf_anyhit.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
