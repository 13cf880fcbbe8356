module hitbuf_ret
  import hitbuf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,

  // return streams of the banks; bank_ready comes from a flop
  input  logic [BANKS-1:0]              bank_valid,
  output logic [BANKS-1:0]              bank_ready,
  input  logic [BANKS-1:0][SLOT_W-1:0]  bank_slot,
  input  logic [BANKS-1:0][REC_W-1:0]   bank_rec,

  // return port
  output logic                          ret_valid,
  input  logic                          ret_ready,
  output logic [HIT_W-1:0]              ret_data,

  // return handshake of the last cycle
  output logic                          ret_fire
);

  // one granted bank per cycle; its word goes straight into the port skid
  logic [BANKS-1:0] take;
  logic             skid_in_valid;
  logic             skid_in_ready;
  logic [HIT_W-1:0] skid_in_data;

  assign take = bank_valid & bank_ready;
  assign skid_in_valid = |take;

  always_comb begin
    skid_in_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      skid_in_data = skid_in_data | ({HIT_W{bank_ready[b]}} & {2'(b), bank_slot[b], bank_rec[b]});
    end
  end

  // port_rst_n is the reset port itself; its copy here follows rst_n
  logic port_rst_q;
  logic skid_rst_n;

  always_ff @(posedge clk) begin
    port_rst_q <= port_rst_n;
  end

  assign skid_rst_n = port_rst_n & port_rst_q;

  hitbuf_skid #(
    .WIDTH (HIT_W)
  ) u_port_skid (
    .clk       (clk),
    .rst_n     (skid_rst_n),
    .in_valid  (skid_in_valid),
    .in_ready  (skid_in_ready),
    .in_data   (skid_in_data),
    .out_valid (ret_valid),
    .out_ready (ret_ready),
    .out_data  (ret_data)
  );

  // a grant is given only when the skid entry will be empty next cycle. The
  // reset port is left out: a grant in the cycle in which it falls is cleared
  // with the rest of the state.
  logic skid_full_next;

  assign skid_full_next = ret_valid & ~ret_ready & (~skid_in_ready | skid_in_valid);

  // grant: a bank that stays valid, round-robin; else the bank taken now,
  // which may present its next word at once
  logic [BANKS-1:0] waiting;
  logic [1:0]       last_bank;
  logic [1:0]       pick_bank;
  logic             pick_found;

  assign waiting = bank_valid & ~take;

  always_comb begin
    pick_bank = last_bank;
    pick_found = 1'b0;
    for (int step = 1; step <= BANKS; step++) begin
      logic [1:0] bank;
      bank = last_bank + 2'(step);
      if (!pick_found && waiting[bank]) begin
        pick_bank = bank;
        pick_found = 1'b1;
      end
    end
    if (!pick_found) begin
      for (int b = 0; b < BANKS; b++) begin
        if (take[b]) begin
          pick_bank = 2'(b);
          pick_found = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ready <= '0;
      last_bank <= 2'(BANKS - 1);
    end else begin
      bank_ready <= '0;
      if (pick_found && !skid_full_next) begin
        bank_ready[pick_bank] <= 1'b1;
        last_bank <= pick_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_fire <= 1'b0;
    end else begin
      ret_fire <= ret_valid & ret_ready;
    end
  end

endmodule
