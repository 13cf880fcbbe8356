module hitbuf_regfile #(
  // 128 or 64, which picks the macro and its address width
  parameter int WORDS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // read: the gate opens rclk on rd_clock_en, a superset of rd_en that comes
  // early enough for the gate's setup; rd_en itself goes to the macro
  input  logic        rd_clock_en,
  input  logic        rd_en,
  input  logic [$clog2(WORDS)-1:0] rd_addr,
  output logic [63:0] rd_data,

  // write: the same with wr_clock_en and wr_en
  input  logic        wr_clock_en,
  input  logic        wr_en,
  input  logic [$clog2(WORDS)-1:0] wr_addr,
  input  logic [63:0] wr_data
);

  // enables are held off in scan shift, so a chain flush never reaches the array
  logic rd_en_func;
  logic wr_en_func;

  assign rd_en_func = rd_en & ~scan_en;
  assign wr_en_func = wr_en & ~scan_en;

  // each clock pin pulses only in a cycle that may access it; the gates pass
  // the clock in scan shift
  logic read_clk;
  logic write_clk;

  hitbuf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (rd_clock_en),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  hitbuf_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wr_clock_en),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  if (WORDS == 64) begin : g_array
    fakeregfile_64x64 u_macro (
      .rclk      (read_clk),
      .ren_in    (rd_en_func),
      .raddr_in  (rd_addr),
      .rdata_out (rd_data),
      .wclk      (write_clk),
      .wen_in    (wr_en_func),
      .waddr_in  (wr_addr),
      .wdata_in  (wr_data),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : g_array
    fakeregfile_128x64 u_macro (
      .rclk      (read_clk),
      .ren_in    (rd_en_func),
      .raddr_in  (rd_addr),
      .rdata_out (rd_data),
      .wclk      (write_clk),
      .wen_in    (wr_en_func),
      .waddr_in  (wr_addr),
      .wdata_in  (wr_data),
      .wmask_in  ({64{1'b1}})
    );
  end

  // checks on the free-running clock, from the end of reset
  // An access whose gate stays shut is lost, so each gate enable must cover
  // its exact enable. The design never reads and writes one word in one
  // cycle; the macro's own check counts gated read edges and so arms only
  // after eight reads. Before the first reset the enables come from flops in
  // their start state, so the checks arm once rst_n has been low. reset_seen
  // loads nothing but the checks, and synthesis leaves it out.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!rd_en_func || rd_clock_en)
        else $error("hitbuf_regfile: read without its clock enable");
      assert (!wr_en_func || wr_clock_en)
        else $error("hitbuf_regfile: write without its clock enable");
      assert (!(rd_en_func && wr_en_func && (rd_addr == wr_addr)))
        else $error("hitbuf_regfile: read and write of word %0d in one cycle", rd_addr);
    end
  end

endmodule
