module hitbuf_counter #(
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              load,
  input  logic [31:0]       load_value,
  input  logic [STEP_W-1:0] step,
  output logic [31:0]       count
);

  // the step reaches only the low bits; the high bits take their increment,
  // formed from the flops alone, when the low bits carry
  logic [STEP_W:0]      low_sum;
  logic [31-STEP_W:0]   high;
  logic [31-STEP_W:0]   high_next;
  logic [31-STEP_W:0]   high_up;

  assign low_sum = {1'b0, count[STEP_W-1:0]} + {1'b0, step};
  assign high = count[31:STEP_W];
  assign high_up = high + 1'b1;
  assign high_next = low_sum[STEP_W] ? high_up : high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (load) begin
      count <= load_value;
    end else begin
      count <= {high_next, low_sum[STEP_W-1:0]};
    end
  end

endmodule
