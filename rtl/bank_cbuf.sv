module bank_cbuf
  import hitbuf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // commit write
  input  logic               write_en,
  input  logic [SLOT_W-1:0]  write_slot,
  input  logic               write_half,
  input  logic [REC_W-1:0]   write_rec,

  // return read; read_clock_en covers read_en and comes from flops
  input  logic               read_clock_en,
  input  logic               read_en,
  input  logic [SLOT_W-1:0]  read_slot,
  input  logic               read_half,
  output logic [REC_W-1:0]   read_rec
);

  // one macro per 64-bit half of the record, address {half, slot}; the write
  // enable is a flop, so it gates the write clock itself
  for (genvar m = 0; m < 2; m++) begin : g_macro
    hitbuf_regfile #(.WORDS(BANK_REGFILE_WORDS)) u_regfile (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .rd_clock_en (read_clock_en),
      .rd_en       (read_en),
      .rd_addr     ({read_half, read_slot[SLOT_ADDR_W-1:0]}),
      .rd_data     (read_rec[64*m +: 64]),
      .wr_clock_en (write_en),
      .wr_en       (write_en),
      .wr_addr     ({write_half, write_slot[SLOT_ADDR_W-1:0]}),
      .wr_data     (write_rec[64*m +: 64])
    );
  end

endmodule
