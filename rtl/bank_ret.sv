module bank_ret
  import hitbuf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // finished halves, oldest first
  output logic                     finish_space,
  input  logic                     finish_valid,
  input  logic [SLOT_W-1:0]        finish_slot,
  input  logic                     finish_half,
  input  logic                     finish_hit,

  // committed buffer read; buffer_read_early covers buffer_read for the
  // read clock gates
  output logic                     buffer_read_early,
  output logic                     buffer_read,
  output logic [SLOT_W-1:0]        buffer_slot,
  output logic                     buffer_half,
  input  logic [REC_W-1:0]         buffer_rec,

  // return port
  output logic                     ret_valid,
  input  logic                     ret_ready,
  output logic [SLOT_W-1:0]        ret_slot,
  output logic [REC_W-1:0]         ret_rec,

  // a half that has left on the return port, one cycle later
  output logic                     returned,
  output logic [SLOT_W-1:0]        returned_slot,
  output logic                     returned_half
);

  localparam int DEPTH = 4;
  localparam int INDEX_W = 2;

  // finish queue
  logic [SLOT_W-1:0]  queue_slot [DEPTH];
  logic               queue_half [DEPTH];
  logic               queue_hit [DEPTH];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W:0]   count;
  logic               queue_valid;
  logic               pop;

  assign finish_space = (count != (INDEX_W + 1)'(DEPTH));
  assign queue_valid = (count != '0);

  always_ff @(posedge clk) begin
    if (finish_valid) begin
      queue_slot[write_index] <= finish_slot;
      queue_half[write_index] <= finish_half;
      queue_hit[write_index] <= finish_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (finish_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (INDEX_W + 1)'(finish_valid) - (INDEX_W + 1)'(pop);
    end
  end

  // read stage: the macro's read data holds until the next read
  logic                     data_valid;
  logic [SLOT_W-1:0]        data_slot;
  logic                     data_half;
  logic                     data_hit;
  logic                     out_space;
  logic [SLOT_W+REC_W:0]    out_in_data;
  logic [SLOT_W+REC_W:0]    out_data;

  assign pop = queue_valid && (!data_valid || out_space);
  assign buffer_read = pop && queue_hit[read_index];

  // early read enable for the buffer's read clock gates: pop waits on the
  // output stage's space, which may follow the return port's ready
  assign buffer_read_early = queue_valid && queue_hit[read_index];
  assign buffer_slot = queue_slot[read_index];
  assign buffer_half = queue_half[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else if (pop) begin
      data_valid <= 1'b1;
    end else if (out_space) begin
      data_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      data_slot <= queue_slot[read_index];
      data_half <= queue_half[read_index];
      data_hit <= queue_hit[read_index];
    end
  end

  // a half without a hit returns all zeros
  assign out_in_data = {data_half, data_slot, data_hit ? buffer_rec : {REC_W{1'b0}}};

  // output register and skid; ret_ready drives their enables
  hitbuf_skid #(
    .WIDTH (1 + SLOT_W + REC_W)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (data_valid),
    .in_ready  (out_space),
    .in_data   (out_in_data),
    .out_valid (ret_valid),
    .out_ready (ret_ready),
    .out_data  (out_data)
  );

  assign ret_slot = out_data[SLOT_W+REC_W-1:REC_W];
  assign ret_rec = out_data[REC_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
    end else begin
      returned <= ret_valid && ret_ready;
    end
  end

  always_ff @(posedge clk) begin
    returned_slot <= ret_slot;
    returned_half <= out_data[SLOT_W+REC_W];
  end

endmodule
