module bank_cstore
  import hitbuf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // any-hit candidate write; write_clock_en[p] covers the writes of pair p
  // and comes early in stage C, ahead of the forwarded compare
  input  logic [1:0]          write_clock_en,
  input  logic                write_en,
  input  logic [SLOT_W-1:0]   write_slot,
  input  logic [CSLOT_W-1:0]  write_cslot,
  input  logic [REC_W-1:0]    write_rec,

  // response read; data in the next cycle
  input  logic                read_en,
  input  logic [SLOT_W-1:0]   read_slot,
  input  logic [CSLOT_W-1:0]  read_cslot,
  output logic [REC_W-1:0]    read_rec
);

  // pair p holds candidate slots 2p and 2p+1, low and high 64 bits apart,
  // at address {slot, candidate slot[0]}, the slot's low bits
  logic [1:0][REC_W-1:0] pair_rec;
  logic                  read_pair;

  // the read enable and candidate slot come from flops, so the exact read
  // enable of each pair gates its read clock
  logic [1:0]            pair_read;

  assign pair_read[0] = read_en && !read_cslot[1];
  assign pair_read[1] = read_en && read_cslot[1];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    for (genvar m = 0; m < 2; m++) begin : g_macro
      hitbuf_regfile #(.WORDS(BANK_REGFILE_WORDS)) u_regfile (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rd_clock_en (pair_read[p]),
        .rd_en       (pair_read[p]),
        .rd_addr     ({read_slot[SLOT_ADDR_W-1:0], read_cslot[0]}),
        .rd_data     (pair_rec[p][64*m +: 64]),
        .wr_clock_en (write_clock_en[p]),
        .wr_en       (write_en && (write_cslot[1] == 1'(p))),
        .wr_addr     ({write_slot[SLOT_ADDR_W-1:0], write_cslot[0]}),
        .wr_data     (write_rec[64*m +: 64])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (read_en) begin
      read_pair <= read_cslot[1];
    end
  end

  assign read_rec = pair_rec[read_pair];

endmodule
