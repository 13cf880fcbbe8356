module bank_du
  import hitbuf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // commits of this cycle, never both
  input  logic                     rsp_commit,
  input  logic [SLOT_W-1:0]        rsp_slot,
  input  logic [T_W-1:0]           rsp_t,
  input  logic                     rsp_end_first,
  input  logic                     cand_commit,
  input  logic [SLOT_W-1:0]        cand_slot,
  input  logic [T_W-1:0]           cand_t,

  // committed distance of the pending end chosen to drain
  output logic [RAYS_PER_BANK-1:0] read_select,
  input  logic [T_W-1:0]           read_t,

  output logic [RAYS_PER_BANK-1:0] end_pending,

  // distance update port
  output logic                     du_valid,
  output logic [SLOT_W-1:0]        du_slot,
  output logic [T_W-1:0]           du_t,
  output logic                     du_end
);

  // lowest pending end, for a cycle without a commit
  logic                     drain_any;
  logic [SLOT_W-1:0]        drain_slot;

  always_comb begin
    read_select = '0;
    drain_slot = '0;
    for (int s = RAYS_PER_BANK - 1; s >= 0; s--) begin
      if (end_pending[s]) begin
        read_select = '0;
        read_select[s] = 1'b1;
        drain_slot = SLOT_W'(s);
      end
    end
  end

  assign drain_any = (end_pending != '0);

  // an end rides on a commit of its ray, else waits for a free cycle
  logic                     send;
  logic [SLOT_W-1:0]        send_slot;
  logic [T_W-1:0]           send_t;
  logic                     send_end;
  logic [RAYS_PER_BANK-1:0] clear;
  logic [RAYS_PER_BANK-1:0] set;

  always_comb begin
    send = 1'b1;
    send_slot = drain_slot;
    send_t = read_t;
    send_end = 1'b1;
    clear = '0;
    if (rsp_commit) begin
      send_slot = rsp_slot;
      send_t = rsp_t;
      send_end = rsp_end_first || end_pending[rsp_slot];
      clear[rsp_slot] = 1'b1;
    end else if (cand_commit) begin
      send_slot = cand_slot;
      send_t = cand_t;
      send_end = end_pending[cand_slot];
      clear[cand_slot] = 1'b1;
    end else if (drain_any) begin
      clear = read_select;
    end else begin
      send = 1'b0;
      send_end = 1'b0;
    end
  end

  always_comb begin
    set = '0;
    set[rsp_slot] = rsp_end_first && !rsp_commit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= '0;
      du_valid <= 1'b0;
    end else begin
      end_pending <= (end_pending & ~clear) | set;
      du_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      du_slot <= send_slot;
      du_t <= send_t;
    end
    du_end <= send_end;
  end

endmodule
