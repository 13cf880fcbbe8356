module hitbuf_csr
  import hitbuf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,
  input  logic                          reg_port_rst_n,

  // register port on reg_clk
  input  logic                          rp_req,
  input  logic                          rp_we,
  input  logic [7:0]                    rp_addr,
  input  logic [31:0]                   rp_wdata,
  output logic                          rp_ack,
  output logic [31:0]                   rp_rdata,

  // control register, and a write to it that lands at the next edge
  output logic                          ctrl_enable,
  output logic [LIMIT_W-1:0]            ctrl_limit,
  output logic                          ctrl_changing,

  // status
  input  logic                          idle,

  // top events
  input  logic [2:0]                    cand_count,
  input  logic                          ret_fire,

  // bank events
  input  logic [BANKS-1:0]              bank_commit,
  input  logic [BANKS-1:0]              bank_cull,
  input  logic [BANKS-1:0]              bank_perr,
  input  logic [BANKS-1:0][3:0]         bank_perr_code,
  input  logic [BANKS-1:0][SLOT_W-1:0]  bank_perr_slot,

  // any-hit events
  input  logic                          ah_req,
  input  logic                          ah_ignore,
  input  logic                          ah_accept,
  input  logic                          ah_accept_end,
  input  logic                          ah_rsp_error,
  input  logic                          ah_stale,
  input  logic [TAG_W-1:0]              ah_err_tag
);

  // reg_clk front end
  logic        request;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        done;
  logic [31:0] read_hold;

  hitbuf_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .rst_n      (reg_rst_n),
    .port_rst_n (reg_port_rst_n),
    .rp_req     (rp_req),
    .rp_we      (rp_we),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_ack     (rp_ack),
    .rp_rdata   (rp_rdata),
    .request    (request),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .done       (done),
    .read_data  (read_hold)
  );

  // clk side: serve once per request, acknowledge until the request falls
  logic request_sync;
  logic serve;
  logic write;

  hitbuf_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign serve = request_sync & ~done;
  assign write = serve & held_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (serve) begin
      done <= 1'b1;
    end else if (!request_sync) begin
      done <= 1'b0;
    end
  end

  // events, registered where the partitions' wires arrive
  logic [2:0]                   cand_count_q;
  logic                         ret_fire_q;
  logic [BANKS-1:0]             commit_q;
  logic [BANKS-1:0]             cull_q;
  logic [BANKS-1:0]             perr_q;
  logic [BANKS-1:0][3:0]        perr_code_q;
  logic [BANKS-1:0][SLOT_W-1:0] perr_slot_q;
  logic                         ah_req_q;
  logic                         ah_ignore_q;
  logic                         ah_accept_q;
  logic                         ah_accept_end_q;
  logic                         ah_rsp_error_q;
  logic                         ah_stale_q;
  logic [TAG_W-1:0]             ah_err_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_count_q <= '0;
      ret_fire_q <= 1'b0;
      commit_q <= '0;
      cull_q <= '0;
      perr_q <= '0;
      ah_req_q <= 1'b0;
      ah_ignore_q <= 1'b0;
      ah_accept_q <= 1'b0;
      ah_accept_end_q <= 1'b0;
      ah_rsp_error_q <= 1'b0;
      ah_stale_q <= 1'b0;
    end else begin
      cand_count_q <= cand_count;
      ret_fire_q <= ret_fire;
      commit_q <= bank_commit;
      cull_q <= bank_cull;
      perr_q <= bank_perr;
      ah_req_q <= ah_req;
      ah_ignore_q <= ah_ignore;
      ah_accept_q <= ah_accept;
      ah_accept_end_q <= ah_accept_end;
      ah_rsp_error_q <= ah_rsp_error;
      ah_stale_q <= ah_stale;
    end
  end

  always_ff @(posedge clk) begin
    perr_code_q <= bank_perr_code;
    perr_slot_q <= bank_perr_slot;
    ah_err_tag_q <= ah_err_tag;
  end

  // control register
  logic               ctrl_write;
  logic               enable;
  logic [LIMIT_W-1:0] limit;
  logic [LIMIT_W-1:0] limit_written;

  assign ctrl_write = write & (held_addr == REG_CTRL);

  always_comb begin
    limit_written = held_wdata[16 +: LIMIT_W];
    if (limit_written == '0) begin
      limit_written = LIMIT_W'(1);
    end else if (limit_written > LIMIT_W'(RAYS_PER_BANK)) begin
      limit_written = LIMIT_W'(RAYS_PER_BANK);
    end
  end

  // a control write first lands in a clk-side register, so the allocator
  // never reads the held word from reg_clk
  logic               ctrl_pending;
  logic               pending_enable;
  logic [LIMIT_W-1:0] pending_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_pending <= 1'b0;
    end else begin
      ctrl_pending <= ctrl_write;
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_write) begin
      pending_enable <= held_wdata[0];
      pending_limit <= limit_written;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      limit <= LIMIT_W'(RAYS_PER_BANK);
    end else if (ctrl_pending) begin
      enable <= pending_enable;
      limit <= pending_limit;
    end
  end

  assign ctrl_enable = enable;
  assign ctrl_limit = limit;
  assign ctrl_changing = ctrl_pending;

  // kind-3 error enables, kept for metal fixes
  logic kind_error_count;
  logic kind_error_capture;

  csr_error_enable u_error_enable (
    .rsp_kind_event (ah_rsp_error_q),
    .perr_count     (kind_error_count),
    .error_capture  (kind_error_capture)
  );

  // first protocol error: lowest bank first, the any-hit partition last
  logic                 error_seen;
  logic [3:0]           error_code_next;
  logic [7:0]           error_info_next;
  logic                 error_valid;
  logic [3:0]           error_code;
  logic [7:0]           error_info;
  logic                 error_clear;

  always_comb begin
    error_seen = 1'b0;
    error_code_next = ERR_NONE;
    error_info_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (!error_seen && perr_q[b]) begin
        error_seen = 1'b1;
        error_code_next = perr_code_q[b];
        error_info_next = {2'(b), perr_slot_q[b]};
      end
    end
    if (!error_seen && kind_error_capture) begin
      error_seen = 1'b1;
      error_code_next = ERR_RSP_KIND;
      error_info_next = ah_err_tag_q;
    end
    if (!error_seen && ah_stale_q) begin
      error_seen = 1'b1;
      error_code_next = ERR_RSP_STALE;
      error_info_next = ah_err_tag_q;
    end
  end

  // a clear and an error of the same cycle capture the new error
  logic error_capture;

  assign error_clear = write & (held_addr == REG_ERROR);
  assign error_capture = error_seen & (~error_valid | error_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_code <= ERR_NONE;
      error_info <= '0;
    end else if (error_capture) begin
      error_valid <= 1'b1;
      error_code <= error_code_next;
      error_info <= error_info_next;
    end else if (error_clear) begin
      error_valid <= 1'b0;
      error_code <= ERR_NONE;
      error_info <= '0;
    end
  end

  // event counters
  localparam int COUNTERS = 10;

  logic [COUNTERS-1:0]       counter_load;
  logic [COUNTERS-1:0][2:0]  counter_step;
  logic [COUNTERS-1:0][31:0] counter_value;

  always_comb begin
    counter_step = '0;
    counter_step[REG_CNT_CAND - REG_CNT_CAND] = cand_count_q;
    counter_step[REG_CNT_AHREQ - REG_CNT_CAND] = 3'(ah_req_q);
    counter_step[REG_CNT_IGNORE - REG_CNT_CAND] = 3'(ah_ignore_q);
    counter_step[REG_CNT_ACCEPT - REG_CNT_CAND] = 3'(ah_accept_q);
    counter_step[REG_CNT_ACCEPT_END - REG_CNT_CAND] = 3'(ah_accept_end_q);
    counter_step[REG_CNT_RSP_ERROR - REG_CNT_CAND] = 3'(ah_rsp_error_q);
    counter_step[REG_CNT_RET - REG_CNT_CAND] = 3'(ret_fire_q);
    counter_step[REG_CNT_PERR - REG_CNT_CAND] = 3'(ah_stale_q) + 3'(kind_error_count);
    for (int b = 0; b < BANKS; b++) begin
      counter_step[REG_CNT_COMMIT - REG_CNT_CAND] = counter_step[REG_CNT_COMMIT - REG_CNT_CAND] + 3'(commit_q[b]);
      counter_step[REG_CNT_CULL - REG_CNT_CAND] = counter_step[REG_CNT_CULL - REG_CNT_CAND] + 3'(cull_q[b]);
      counter_step[REG_CNT_PERR - REG_CNT_CAND] = counter_step[REG_CNT_PERR - REG_CNT_CAND] + 3'(perr_q[b]);
    end
  end

  always_comb begin
    for (int n = 0; n < COUNTERS; n++) begin
      counter_load[n] = write & (held_addr == REG_CNT_CAND + 8'(n));
    end
  end

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    hitbuf_counter #(
      .STEP_W (3)
    ) u_counter (
      .clk        (clk),
      .rst_n      (rst_n),
      .load       (counter_load[n]),
      .load_value (held_wdata),
      .step       (counter_step[n]),
      .count      (counter_value[n])
    );
  end

  // revision from tie cells, kept for metal fixes
  logic [7:0] revision;

  hitbuf_revision u_revision (
    .revision (revision)
  );

  // read word, held for the front end
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (held_addr)
      REG_CTRL: begin
        read_word[0] = enable;
        read_word[16 +: LIMIT_W] = limit;
      end
      REG_STATUS: begin
        read_word[0] = error_valid;
        read_word[1] = idle;
      end
      REG_ERROR: begin
        read_word[31] = error_valid;
        read_word[27:24] = error_code;
        read_word[7:0] = error_info;
      end
      REG_ID: begin
        read_word = {16'h4842, revision, 8'(RAYS_PER_BANK)};
      end
      default: begin
        for (int n = 0; n < COUNTERS; n++) begin
          if (held_addr == REG_CNT_CAND + 8'(n)) begin
            read_word = counter_value[n];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      read_hold <= read_word;
    end
  end

endmodule
