module bank_dreg
  import hitbuf_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,

  // read port A: candidates in stage R
  input  logic [SLOT_W-1:0]        read_a_slot,
  output logic [T_W-1:0]           read_a_t,

  // read port B: responses in their read stage
  input  logic [SLOT_W-1:0]        read_b_slot,
  output logic [T_W-1:0]           read_b_t,

  // read port E: distance of a pending end update, one-hot select
  input  logic [RAYS_PER_BANK-1:0] read_e_select,
  output logic [T_W-1:0]           read_e_t,

  // write port 1: commits
  input  logic                     write_1_en,
  input  logic [SLOT_W-1:0]        write_1_slot,
  input  logic [T_W-1:0]           write_1_t,

  // write port 2: tmax at begin
  input  logic                     write_2_en,
  input  logic [SLOT_W-1:0]        write_2_slot,
  input  logic [T_W-1:0]           write_2_t
);

  logic [T_W-1:0] distance [RAYS_PER_BANK];

  // entries, one clock gate each
  for (genvar s = 0; s < RAYS_PER_BANK; s++) begin : g_entry
    logic write_1_hit;
    logic write_2_hit;
    logic gated_clk;
    logic [T_W-1:0] entry;

    assign write_1_hit = write_1_en && (write_1_slot == SLOT_W'(s));
    assign write_2_hit = write_2_en && (write_2_slot == SLOT_W'(s));

    hitbuf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_1_hit | write_2_hit),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // a begin is only for a free slot and a commit only for an active one,
    // so the two ports never meet on one entry and the early select is enough
    always_ff @(posedge gated_clk) begin
      if (write_2_hit) begin
        entry <= write_2_t;
      end else begin
        entry <= write_1_t;
      end
    end

    assign distance[s] = entry;
  end

  // binary read ports
  assign read_a_t = distance[read_a_slot];
  assign read_b_t = distance[read_b_slot];

  // one-hot read port
  always_comb begin
    read_e_t = '0;
    for (int s = 0; s < RAYS_PER_BANK; s++) begin
      read_e_t = read_e_t | (distance[s] & {T_W{read_e_select[s]}});
    end
  end

endmodule
