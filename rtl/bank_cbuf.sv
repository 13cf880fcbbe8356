module bank_cbuf
  import hitbuf_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,

  // commit write
  input  logic               write_en,
  input  logic [SLOT_W-1:0]  write_slot,
  input  logic               write_half,
  input  logic [REC_W-1:0]   write_rec,

  // return read
  input  logic               read_en,
  input  logic [SLOT_W-1:0]  read_slot,
  input  logic               read_half,
  output logic [REC_W-1:0]   read_rec
);

  // one macro per 64-bit half of the record, address {half, slot}
  for (genvar m = 0; m < 2; m++) begin : g_macro
    hitbuf_regfile u_regfile (
      .clk     (clk),
      .scan_en (scan_en),
      .rd_en   (read_en),
      .rd_addr ({read_half, read_slot}),
      .rd_data (read_rec[64*m +: 64]),
      .wr_en   (write_en),
      .wr_addr ({write_half, write_slot}),
      .wr_data (write_rec[64*m +: 64])
    );
  end

endmodule
