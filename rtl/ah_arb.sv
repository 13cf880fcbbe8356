module ah_arb
  import hitbuf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // heads of the banks' input registers
  input  logic [BANKS-1:0]         head_valid,
  input  logic [SLOT_W-1:0]        head_slot [BANKS],
  input  logic [CSLOT_W-1:0]       head_cslot [BANKS],
  input  logic [REC_W-1:0]         head_rec [BANKS],

  // a tag is free and the request register can take a word
  input  logic                     issue_ready,

  output logic [BANKS-1:0]         grant,
  output logic                     granted,
  output logic [1:0]               grant_bank,
  output logic [SLOT_W-1:0]        grant_slot,
  output logic [CSLOT_W-1:0]       grant_cslot,
  output logic [REC_W-1:0]         grant_rec
);

  logic [1:0] last_bank;

  // round robin from the bank after the last one granted
  always_comb begin
    logic [1:0] bank;
    logic       found;
    grant = '0;
    grant_bank = '0;
    found = 1'b0;
    for (int step = 1; step <= BANKS; step++) begin
      bank = last_bank + 2'(step);
      if (!found && head_valid[bank]) begin
        grant[bank] = issue_ready;
        grant_bank = bank;
        found = 1'b1;
      end
    end
  end

  assign granted = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= 2'(BANKS - 1);
    end else if (granted) begin
      last_bank <= grant_bank;
    end
  end

  // one-hot select of the granted head
  always_comb begin
    grant_slot = '0;
    grant_cslot = '0;
    grant_rec = '0;
    for (int b = 0; b < BANKS; b++) begin
      grant_slot = grant_slot | ({SLOT_W{grant[b]}} & head_slot[b]);
      grant_cslot = grant_cslot | ({CSLOT_W{grant[b]}} & head_cslot[b]);
      grant_rec = grant_rec | ({REC_W{grant[b]}} & head_rec[b]);
    end
  end

endmodule
