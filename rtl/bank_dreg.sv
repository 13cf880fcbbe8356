module bank_dreg
  import hitbuf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // read port A: candidates in stage R
  input  logic [SLOT_W-1:0]        read_a_slot,
  output logic [T_W-1:0]           read_a_t,

  // read port B: responses in their read stage, the slot also one-hot
  input  logic [SLOT_W-1:0]        read_b_slot,
  input  logic [RAYS_PER_BANK-1:0] read_b_select,
  output logic [T_W-1:0]           read_b_t,

  // write port 1: commits
  input  logic                     write_1_en,
  input  logic [SLOT_W-1:0]        write_1_slot,
  input  logic [T_W-1:0]           write_1_t,

  // write port 2: tmax at begin
  input  logic                     write_2_en,
  input  logic [SLOT_W-1:0]        write_2_slot,
  input  logic [T_W-1:0]           write_2_t
);

  // one entry per slot that a ray ID can name; a slot at or above
  // RAYS_PER_BANK has no entry and reads as distance 0
  logic [T_W-1:0] distance [1 << SLOT_W];

  // writes land one cycle late, so the clock gates see enables from flops;
  // reads take the waiting write in its place
  logic              pending_1;
  logic [SLOT_W-1:0] pending_1_slot;
  logic [T_W-1:0]    pending_1_t;
  logic              pending_2;
  logic [SLOT_W-1:0] pending_2_slot;
  logic [T_W-1:0]    pending_2_t;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_1 <= 1'b0;
      pending_2 <= 1'b0;
    end else begin
      pending_1 <= write_1_en;
      pending_2 <= write_2_en;
    end
  end

  always_ff @(posedge clk) begin
    if (write_1_en) begin
      pending_1_slot <= write_1_slot;
      pending_1_t <= write_1_t;
    end
    if (write_2_en) begin
      pending_2_slot <= write_2_slot;
      pending_2_t <= write_2_t;
    end
  end

  // entries, one clock gate each
  for (genvar s = 0; s < RAYS_PER_BANK; s++) begin : g_entry
    logic           write_1_hit;
    logic           write_2_hit;
    logic           gated_clk;
    logic [T_W-1:0] entry;

    assign write_1_hit = pending_1 && (pending_1_slot == SLOT_W'(s));
    assign write_2_hit = pending_2 && (pending_2_slot == SLOT_W'(s));

    hitbuf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_1_hit | write_2_hit),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // a begin is only for a free slot and a commit only for an active one,
    // so the two ports never meet on one entry
    always_ff @(posedge gated_clk) begin
      if (write_2_hit) begin
        entry <= pending_2_t;
      end else begin
        entry <= pending_1_t;
      end
    end

    assign distance[s] = entry;
  end

  for (genvar s = RAYS_PER_BANK; s < (1 << SLOT_W); s++) begin : g_out_of_range
    assign distance[s] = '0;
  end

  // reads: a waiting write takes the place of the entry it will write
  logic [T_W-1:0]    read_a_stored;
  logic [T_W-1:0]    read_b_stored;

  assign read_a_stored = distance[read_a_slot];

  always_comb begin
    read_b_stored = '0;
    for (int s = 0; s < RAYS_PER_BANK; s++) begin
      read_b_stored = read_b_stored | (distance[s] & {T_W{read_b_select[s]}});
    end
  end

  always_comb begin
    read_a_t = read_a_stored;
    if (pending_1 && (pending_1_slot == read_a_slot)) begin
      read_a_t = pending_1_t;
    end else if (pending_2 && (pending_2_slot == read_a_slot)) begin
      read_a_t = pending_2_t;
    end
  end

  // port B needs no begin: a slot with a response in flight is not free
  always_comb begin
    read_b_t = read_b_stored;
    if (pending_1 && (pending_1_slot == read_b_slot)) begin
      read_b_t = pending_1_t;
    end
  end

endmodule
