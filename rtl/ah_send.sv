module ah_send
  import hitbuf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               load,
  input  logic [SLOT_W-1:0]  slot,
  input  logic [CSLOT_W-1:0] cslot,
  input  logic [1:0]         kind,
  input  logic [T_W-1:0]     t,

  output logic               ahs_valid,
  output logic [SLOT_W-1:0]  ahs_slot,
  output logic [CSLOT_W-1:0] ahs_cslot,
  output logic [1:0]         ahs_kind,
  output logic [T_W-1:0]     ahs_t
);

  // one register per bank, placed by its pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahs_valid <= 1'b0;
    end else begin
      ahs_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ahs_slot <= slot;
      ahs_cslot <= cslot;
      ahs_kind <= kind;
      ahs_t <= t;
    end
  end

endmodule
