module hitbuf_regfile (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  // enables are held off in scan shift, so a chain flush never reaches the array
  logic rd_en_func;
  logic wr_en_func;

  assign rd_en_func = rd_en & ~scan_en;
  assign wr_en_func = wr_en & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en_func),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_en_func),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
