module ah_tags
  import hitbuf_pkg::*;
#(
  parameter int ENTRY_W = 42
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // allocation: next_tag is free while next_valid is high
  output logic               next_valid,
  output logic [TAG_W-1:0]   next_tag,
  input  logic               alloc,
  input  logic [ENTRY_W-1:0] alloc_entry,

  // response check; the entry of a hit is read out in the next cycle
  input  logic               check_valid,
  input  logic [TAG_W-1:0]   check_tag,
  output logic               check_hit,
  output logic [ENTRY_W-1:0] entry
);

  localparam int INDEX_W = TAG_W - 1;
  localparam int WORD_W = 64;

  logic [TAGS-1:0]    outstanding;
  logic [TAGS-1:0]    generation;
  logic               candidate_valid;
  logic [INDEX_W-1:0] candidate_index;

  // next free index, chosen a cycle ahead
  logic [TAGS-1:0]    candidate_mask;
  logic [TAGS-1:0]    search_free;
  logic               search_found;
  logic [INDEX_W-1:0] search_index;

  // the candidate is masked out because it may be taken in this cycle
  always_comb begin
    candidate_mask = '0;
    candidate_mask[candidate_index] = candidate_valid;
  end

  assign search_free = ~outstanding & ~candidate_mask;

  ah_first_free u_first_free (
    .free  (search_free),
    .found (search_found),
    .index (search_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (alloc || !candidate_valid) begin
      candidate_valid <= search_found;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc || !candidate_valid) begin
      candidate_index <= search_index;
    end
  end

  assign next_valid = candidate_valid;
  assign next_tag = {generation[candidate_index], candidate_index};

  // response check against the flops, before the table is read
  logic [INDEX_W-1:0] check_index;
  logic               check_generation;

  assign check_index = check_tag[INDEX_W-1:0];
  assign check_generation = check_tag[TAG_W-1];
  assign check_hit = check_valid & outstanding[check_index] & (generation[check_index] == check_generation);

  // outstanding and generation per index
  // alloc needs a free index and a hit needs an outstanding one, so the two
  // never name the same index in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      generation <= '0;
    end else begin
      if (alloc) begin
        outstanding[candidate_index] <= 1'b1;
      end
      if (check_hit) begin
        outstanding[check_index] <= 1'b0;
        generation[check_index] <= ~generation[check_index];
      end
    end
  end

  // tag table
  // the write happens in the allocation cycle and the read in the check
  // cycle; a freed index is searched again only from the next cycle, so no
  // word is read and written in the same cycle
  logic [WORD_W-1:0] write_word;
  logic [WORD_W-1:0] read_word;

  assign write_word = {{(WORD_W - ENTRY_W){1'b0}}, alloc_entry};

  hitbuf_regfile u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (check_hit),
    .rd_addr (check_index),
    .rd_data (read_word),
    .wr_en   (alloc),
    .wr_addr (candidate_index),
    .wr_data (write_word)
  );

  assign entry = read_word[ENTRY_W-1:0];

endmodule
