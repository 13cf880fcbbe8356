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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (load) begin
      count <= load_value;
    end else begin
      count <= count + 32'(step);
    end
  end

endmodule
