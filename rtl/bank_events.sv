module bank_events
  import hitbuf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               commit,
  input  logic               cull,
  input  logic               perr,
  input  logic [3:0]         perr_code,
  input  logic [SLOT_W-1:0]  perr_slot,

  output logic               st_ev_commit,
  output logic               st_ev_cull,
  output logic               st_ev_perr,
  output logic [3:0]         st_perr_code,
  output logic [SLOT_W-1:0]  st_perr_slot
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_ev_commit <= 1'b0;
      st_ev_cull <= 1'b0;
      st_ev_perr <= 1'b0;
      st_perr_code <= ERR_NONE;
    end else begin
      st_ev_commit <= commit;
      st_ev_cull <= cull;
      st_ev_perr <= perr;
      st_perr_code <= perr_code;
    end
  end

  always_ff @(posedge clk) begin
    st_perr_slot <= perr_slot;
  end

endmodule
