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

  // reserved marks an index that is outstanding or is the candidate, so the
  // search reads flops alone and its one-hot result goes straight back
  logic [TAGS-1:0]    reserved;
  logic [TAGS-1:0]    generation;
  logic               candidate_valid;
  logic [TAGS-1:0]    candidate;
  logic [TAGS-1:0]    candidate_held;
  logic [TAGS-1:0]    outstanding;
  logic [INDEX_W-1:0] candidate_index;
  logic               candidate_generation;

  // next free index, chosen a cycle ahead
  logic               search_found;
  logic [TAGS-1:0]    search_first;
  logic               search_load;

  ah_first_free u_first_free (
    .free  (~reserved),
    .found (search_found),
    .first (search_first)
  );

  assign search_load = alloc | ~candidate_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (search_load) begin
      candidate_valid <= search_found;
    end
  end

  always_ff @(posedge clk) begin
    if (search_load) begin
      candidate <= search_first;
    end
  end

  assign candidate_held = candidate & {TAGS{candidate_valid}};
  assign outstanding = reserved & ~candidate_held;

  // candidate as index and generation
  always_comb begin
    candidate_index = '0;
    candidate_generation = 1'b0;
    for (int i = 0; i < TAGS; i++) begin
      candidate_index = candidate_index | ({INDEX_W{candidate[i]}} & INDEX_W'(i));
      candidate_generation = candidate_generation | (candidate[i] & generation[i]);
    end
  end

  assign next_valid = candidate_valid;
  assign next_tag = {candidate_generation, candidate_index};

  // response check against the flops, before the table is read
  logic [INDEX_W-1:0] check_index;
  logic               check_generation;

  assign check_index = check_tag[INDEX_W-1:0];
  assign check_generation = check_tag[TAG_W-1];
  assign check_hit = check_valid & outstanding[check_index] & (generation[check_index] == check_generation);

  // reserved and generation per index
  // a new candidate is free and a hit is outstanding, so the two never name
  // the same index in one cycle
  logic [TAGS-1:0] chosen;

  assign chosen = search_first & {TAGS{search_load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      generation <= '0;
    end else begin
      reserved <= reserved | chosen;
      if (check_hit) begin
        reserved[check_index] <= 1'b0;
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

  // the read clock opens on check_valid, from flops, since the hit is a
  // lookup of all entries too late for the gate; alloc is shallow logic on
  // flops and gates the write clock itself
  hitbuf_regfile u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rd_clock_en (check_valid),
    .rd_en       (check_hit),
    .rd_addr     (check_index),
    .rd_data     (read_word),
    .wr_clock_en (alloc),
    .wr_en       (alloc),
    .wr_addr     (candidate_index),
    .wr_data     (write_word)
  );

  assign entry = read_word[ENTRY_W-1:0];

endmodule
