module bank_ahq
  import hitbuf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // requests from stage C
  input  logic                push,
  output logic                space,
  input  logic [SLOT_W-1:0]   push_slot,
  input  logic [CSLOT_W-1:0]  push_cslot,
  input  logic [REC_W-1:0]    push_rec,

  // any-hit request port; ahq_ready drives the register enables
  output logic                ahq_valid,
  input  logic                ahq_ready,
  output logic [SLOT_W-1:0]   ahq_slot,
  output logic [CSLOT_W-1:0]  ahq_cslot,
  output logic [REC_W-1:0]    ahq_rec
);

  hitbuf_skid #(
    .WIDTH (SLOT_W + CSLOT_W + REC_W)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (push),
    .in_ready  (space),
    .in_data   ({push_slot, push_cslot, push_rec}),
    .out_valid (ahq_valid),
    .out_ready (ahq_ready),
    .out_data  ({ahq_slot, ahq_cslot, ahq_rec})
  );

endmodule
