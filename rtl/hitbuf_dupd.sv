module hitbuf_dupd
  import hitbuf_pkg::*;
(
  input  logic                          clk,
  input  logic                          port_rst_n,

  // distance updates of the banks
  input  logic [BANKS-1:0]              du_valid,
  input  logic [BANKS-1:0][SLOT_W-1:0]  du_slot,
  input  logic [BANKS-1:0][T_W-1:0]     du_t,
  input  logic [BANKS-1:0]              du_end,

  // update ports, one per bank
  output logic [BANKS-1:0]              dupd_valid,
  output logic [BANKS-1:0][ID_W-1:0]    dupd_id,
  output logic [BANKS-1:0][T_W-1:0]     dupd_t,
  output logic [BANKS-1:0]              dupd_end
);

  // port_rst_n is the reset port itself; each bank's port keeps its own copy
  // of it, so the reset reaches each port beside its bank in one gate
  logic [BANKS-1:0] port_rst_q;

  always_ff @(posedge clk) begin
    port_rst_q <= {BANKS{port_rst_n}};
  end

  always_ff @(posedge clk) begin
    dupd_valid <= du_valid & port_rst_q & {BANKS{port_rst_n}};
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      dupd_id[b] <= {2'(b), du_slot[b]};
      dupd_t[b] <= du_t[b];
      dupd_end[b] <= du_end[b];
    end
  end

endmodule
