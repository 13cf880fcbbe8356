module hitbuf_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // main register drives the outputs; the skid register catches the one word
  // that arrives while out_ready is low, so in_ready comes from a flop that
  // reset holds low
  logic             ready;
  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             main_load;
  logic             in_take;

  assign in_ready = ready;
  assign in_take = in_valid & ready;
  assign main_load = ~main_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= main_load | ~(skid_valid | in_take);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_load) begin
      main_valid <= skid_valid | in_take;
      skid_valid <= 1'b0;
    end else if (in_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load && (skid_valid || in_valid)) begin
      if (skid_valid) begin
        main_data <= skid_data;
      end else begin
        main_data <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!main_load && in_take) begin
      skid_data <= in_data;
    end
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
