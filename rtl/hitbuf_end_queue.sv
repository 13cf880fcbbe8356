module hitbuf_end_queue
  import hitbuf_pkg::*;
#(
  parameter int COUNT_W = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,

  // ray end port
  input  logic                          ray_end_valid,
  output logic                          ray_end_ready,
  input  logic [ID_W-1:0]               ray_end_id,

  // candidates in the crossbar per bank, and the one each bank takes now
  input  logic [BANKS-1:0][COUNT_W-1:0] bank_waiting,
  input  logic [BANKS-1:0]              bank_take,

  // one end per bank whose fence has cleared
  output logic [BANKS-1:0]              end_pending,
  output logic [BANKS-1:0][SLOT_W-1:0]  end_slot,
  input  logic [BANKS-1:0]              end_go
);

  // three entries carry one end per cycle while each waits a cycle for the
  // candidate that came beside it
  localparam int DEPTH = 3;

  // port register
  logic            port_valid;
  logic            port_taken;
  logic [ID_W-1:0] port_id;
  logic            port_entry;
  logic [1:0]      port_bank;

  always_ff @(posedge clk) begin
    port_valid <= ray_end_valid;
    port_id <= ray_end_id;
    port_taken <= ray_end_ready;
  end

  assign port_entry = port_valid & port_taken;
  assign port_bank = port_id[ID_BANK_MSB:ID_BANK_LSB];

  // queue entries; the fence counts the bank's candidates still ahead of the end
  logic [DEPTH-1:0]               queue_valid;
  logic [DEPTH-1:0][1:0]          queue_bank;
  logic [DEPTH-1:0][SLOT_W-1:0]   queue_slot;
  logic [DEPTH-1:0][COUNT_W-1:0]  queue_fence;

  // pick per bank: a queued end first, else the port's if no candidate waits
  logic [BANKS-1:0][DEPTH-1:0]    queue_pick;
  logic [BANKS-1:0]               port_pick;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      end_pending[b] = 1'b0;
      end_slot[b] = '0;
      queue_pick[b] = '0;
      port_pick[b] = 1'b0;
      for (int k = 0; k < DEPTH; k++) begin
        if (!end_pending[b] && queue_valid[k] && queue_bank[k] == 2'(b) && queue_fence[k] == '0) begin
          queue_pick[b][k] = 1'b1;
          end_pending[b] = 1'b1;
          end_slot[b] = queue_slot[k];
        end
      end
      if (!end_pending[b] && port_entry && port_bank == 2'(b) && bank_waiting[b] == '0) begin
        port_pick[b] = 1'b1;
        end_pending[b] = 1'b1;
        end_slot[b] = port_id[SLOT_W-1:0];
      end
    end
  end

  logic [DEPTH-1:0] queue_sent;
  logic             port_sent;

  always_comb begin
    queue_sent = '0;
    port_sent = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      queue_sent = queue_sent | (queue_pick[b] & {DEPTH{end_go[b]}});
      port_sent = port_sent | (port_pick[b] & end_go[b]);
    end
  end

  // an unsent port end goes to the first free entry
  logic [DEPTH-1:0] queue_write;

  always_comb begin
    logic placed;
    placed = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      queue_write[k] = port_entry & ~port_sent & ~queue_valid[k] & ~placed;
      placed = placed | ~queue_valid[k];
    end
  end

  logic [DEPTH-1:0] queue_valid_next;

  assign queue_valid_next = (queue_valid & ~queue_sent) | queue_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (queue_write[k]) begin
        queue_bank[k] <= port_bank;
        queue_slot[k] <= port_id[SLOT_W-1:0];
        queue_fence[k] <= bank_waiting[port_bank] - COUNT_W'(bank_take[port_bank]);
      end else if (queue_fence[k] != '0 && bank_take[queue_bank[k]]) begin
        queue_fence[k] <= queue_fence[k] - 1'b1;
      end
    end
  end

  // ray_end_ready: room for the end now at the port and one more
  logic [1:0] used;

  always_comb begin
    used = '0;
    for (int k = 0; k < DEPTH; k++) begin
      used = used + 2'(queue_valid_next[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ray_end_ready <= 1'b0;
    end else begin
      ray_end_ready <= (3'(used) + 3'(ray_end_ready) + 3'd1) <= 3'(DEPTH);
    end
  end

endmodule
