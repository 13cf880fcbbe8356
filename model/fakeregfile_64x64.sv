// Simulation model of the ASAP7 platform's 64 x 64 register file, with the
// pins of its LEF. Read data is registered: it appears after the rclk edge
// that samples ren_in and raddr_in, and holds until the next read.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // the design never reads and writes one word in the same cycle. the first
  // edges after power-up are left out: the enables then come from flops in
  // their start state, before the reset, whose minimum length is 42 cycles,
  // has cleared them
  int unsigned edges_since_start = 0;

  always_ff @(posedge rclk) begin
    if (edges_since_start < 8) begin
      edges_since_start <= edges_since_start + 1;
    end
  end

  always_ff @(posedge rclk) begin
    if (edges_since_start >= 8 && ren_in && wen_in) begin
      assert (raddr_in != waddr_in)
        else $error("fakeregfile_64x64: read and write of word %0d in one cycle", raddr_in);
    end
  end

endmodule
