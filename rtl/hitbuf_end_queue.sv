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

  // five entries carry one end per cycle while each waits two cycles for the
  // candidate that came beside it, with ray_end_ready formed from flops alone
  localparam int DEPTH = 5;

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

  // queue entries; the fence counts the bank's candidates still ahead of the
  // end. A sent entry is marked gone and freed in the next cycle.
  logic [DEPTH-1:0]               queue_valid;
  logic [DEPTH-1:0]               queue_gone;
  logic [DEPTH-1:0]               queue_live;
  logic [DEPTH-1:0][1:0]          queue_bank;
  logic [DEPTH-1:0][SLOT_W-1:0]   queue_slot;
  logic [DEPTH-1:0][COUNT_W-1:0]  queue_fence;

  // an end sent straight from the port is written to its free entry anyway,
  // and is gone there through one flag, so the late port pick and go signals
  // reach a single flop
  logic             port_gone;
  logic [DEPTH-1:0] port_slot;

  assign queue_live = queue_valid & ~queue_gone & ~(port_slot & {DEPTH{port_gone}});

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
        if (!end_pending[b] && queue_live[k] && queue_bank[k] == 2'(b) && queue_fence[k] == '0) begin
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

  // the port end goes to the first free entry, where it is gone at once if it
  // was sent from the port
  logic [DEPTH-1:0] queue_free_first;

  always_comb begin
    logic placed;
    placed = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      queue_free_first[k] = port_entry & ~queue_live[k] & ~placed;
      placed = placed | ~queue_live[k];
    end
  end

  // an entry is gone once its bank takes the end; the late go signals come
  // last
  logic [DEPTH-1:0] gone_next;
  logic             port_sent;

  always_comb begin
    port_sent = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      port_sent = port_sent | (port_pick[b] & end_go[b]);
    end
    for (int k = 0; k < DEPTH; k++) begin
      gone_next[k] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        gone_next[k] = gone_next[k] | (queue_pick[b][k] & end_go[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_live | queue_free_first;
    end
  end

  // the gone flags count only while their entry is valid, so they take no
  // reset
  always_ff @(posedge clk) begin
    queue_gone <= gone_next;
    port_gone <= port_sent;
    port_slot <= queue_free_first;
  end

  // fences: a bank's take counts down its fences a cycle later, which keeps the
  // late xb_ready off these flops and only delays the end
  logic [BANKS-1:0] take_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_before <= '0;
    end else begin
      take_before <= bank_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (queue_free_first[k]) begin
        queue_bank[k] <= port_bank;
        queue_slot[k] <= port_id[SLOT_W-1:0];
        queue_fence[k] <= bank_waiting[port_bank];
      end else if (queue_fence[k] != '0 && take_before[queue_bank[k]]) begin
        queue_fence[k] <= queue_fence[k] - 1'b1;
      end
    end
  end

  // ray_end_ready: room for the ends now held, the one at the port and one
  // more, counting none of this cycle's sends
  logic [2:0] used;

  always_comb begin
    used = 3'(port_entry);
    for (int k = 0; k < DEPTH; k++) begin
      used = used + 3'(queue_live[k]);
    end
  end

  logic ready_next;

  assign ready_next = (4'(used) + 4'(ray_end_ready) + 4'd1) <= 4'(DEPTH);

  // port_rst_n is the reset port itself; its copy here follows rst_n
  logic port_rst_q;

  always_ff @(posedge clk) begin
    port_rst_q <= port_rst_n;
  end

  always_ff @(posedge clk) begin
    ray_end_ready <= ready_next & port_rst_q & port_rst_n;
  end

endmodule
