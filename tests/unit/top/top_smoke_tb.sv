`timescale 1ns/100fs

module top_smoke_tb;
  import hitbuf_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [PORTS-1:0]            cand_valid = '0;
  logic [PORTS-1:0]            cand_ready;
  logic [PORTS-1:0][HIT_W-1:0] cand_hit = '0;
  logic                        ray_beg_valid = 1'b0;
  logic                        ray_beg_ready;
  logic [T_W-1:0]              ray_beg_tmax = '0;
  logic [ID_W-1:0]             ray_beg_id;
  logic                        ray_end_valid = 1'b0;
  logic                        ray_end_ready;
  logic [ID_W-1:0]             ray_end_id = '0;
  logic [BANKS-1:0]            dupd_valid;
  logic                        ret_valid;
  logic [HIT_W-1:0]            ret_data;
  logic                        ah_req_valid;
  logic [AH_REQ_W-1:0]         ah_req_data;
  logic                        ah_rsp_ready;
  logic                        rp_req = 1'b0;
  logic                        rp_we = 1'b0;
  logic [7:0]                  rp_addr = '0;
  logic [31:0]                 rp_wdata = '0;
  logic                        rp_ack;
  logic [31:0]                 rp_rdata;
  logic [SCAN_ALL-1:0]         scan_out;

  hitbuf dut (
    .clk (clk), .rst_n (rst_n), .reg_clk (reg_clk), .reg_rst_n (reg_rst_n),
    .cand0_valid (cand_valid[0]), .cand0_ready (cand_ready[0]), .cand0_hit (cand_hit[0]),
    .cand1_valid (cand_valid[1]), .cand1_ready (cand_ready[1]), .cand1_hit (cand_hit[1]),
    .cand2_valid (cand_valid[2]), .cand2_ready (cand_ready[2]), .cand2_hit (cand_hit[2]),
    .cand3_valid (cand_valid[3]), .cand3_ready (cand_ready[3]), .cand3_hit (cand_hit[3]),
    .ray_beg_valid (ray_beg_valid), .ray_beg_ready (ray_beg_ready), .ray_beg_tmax (ray_beg_tmax),
    .ray_beg_id (ray_beg_id),
    .ray_end_valid (ray_end_valid), .ray_end_ready (ray_end_ready), .ray_end_id (ray_end_id),
    .dupd0_valid (dupd_valid[0]), .dupd0_id (), .dupd0_t (), .dupd0_end (),
    .dupd1_valid (dupd_valid[1]), .dupd1_id (), .dupd1_t (), .dupd1_end (),
    .dupd2_valid (dupd_valid[2]), .dupd2_id (), .dupd2_t (), .dupd2_end (),
    .dupd3_valid (dupd_valid[3]), .dupd3_id (), .dupd3_t (), .dupd3_end (),
    .ah_req_valid (ah_req_valid), .ah_req_ready (1'b1), .ah_req_data (ah_req_data),
    .ah_rsp_valid (1'b0), .ah_rsp_ready (ah_rsp_ready), .ah_rsp_tag ('0), .ah_rsp_kind ('0),
    .ret_valid (ret_valid), .ret_ready (1'b1), .ret_data (ret_data),
    .rp_req (rp_req), .rp_we (rp_we), .rp_addr (rp_addr), .rp_wdata (rp_wdata),
    .rp_ack (rp_ack), .rp_rdata (rp_rdata),
    .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  // clocks
  always #0.4685 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  int failures = 0;
  int checks = 0;
  longint cand_transfers = 0;

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("FAIL %s", what);
    end
  endtask

  always @(posedge clk) begin
    smoke_pkg::cycle <= smoke_pkg::cycle + 1;
  end

  // handshakes are held off from the first edge after a reset is sampled low
  int rst_low_edges = 0;
  int reg_rst_low_edges = 0;
  int quiet_faults = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (rst_low_edges > 0 && (cand_ready != '0 || ray_beg_ready || ray_end_ready || ret_valid || dupd_valid != '0)) begin
        quiet_faults++;
      end
      rst_low_edges++;
    end else begin
      rst_low_edges = 0;
    end
    for (int i = 0; i < PORTS; i++) begin
      if (rst_n && cand_valid[i] && cand_ready[i]) begin
        cand_transfers++;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_rst_low_edges > 0 && rp_ack) begin
        quiet_faults++;
      end
      reg_rst_low_edges++;
    end else begin
      reg_rst_low_edges = 0;
    end
  end

  // acknowledge rises, counted per access
  int ack_rises = 0;
  logic ack_before = 1'b0;

  always @(posedge reg_clk) begin
    if (rp_ack && !ack_before) begin
      ack_rises++;
    end
    ack_before <= rp_ack;
  end

  task automatic clk_cycles(int n);
    repeat (n) @(posedge clk);
    #0.2;
  endtask

  task automatic reg_cycles(int n);
    repeat (n) @(posedge reg_clk);
    #1;
  endtask

  // one register access: raise, wait for the acknowledge, lower, wait for its fall
  task automatic reg_access(bit we, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    reg_cycles(1);
    rp_we = we;
    rp_addr = addr;
    rp_wdata = wdata;
    rp_req = 1'b1;
    waited = 0;
    while (!rp_ack && waited < 40) begin
      reg_cycles(1);
      waited++;
    end
    check(rp_ack, $sformatf("acknowledge of access to %02h", addr));
    rdata = rp_rdata;
    rp_req = 1'b0;
    waited = 0;
    while (rp_ack && waited < 40) begin
      reg_cycles(1);
      waited++;
    end
    check(!rp_ack, $sformatf("acknowledge fall of access to %02h", addr));
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  function automatic logic [HIT_W-1:0] make_hit(int bank, int slot, int tag);
    logic [HIT_W-1:0] hit;
    hit = '0;
    hit[HIT_ID_MSB:HIT_ID_LSB] = {2'(bank), 6'(slot)};
    hit[31:0] = 32'(tag);
    return hit;
  endfunction

  task automatic reset_both();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clk_cycles(50);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    clk_cycles(10);
  endtask

  task automatic clear_logs();
    for (int b = 0; b < BANKS; b++) begin
      smoke_pkg::words[b].delete();
    end
  endtask

  // crossbar: four candidates a cycle to four different banks, in rotating
  // port order, give four words a cycle; an end beside them each cycle
  task automatic test_four_banks();
    int stalls;
    int longest_gap;
    int ends;
    clear_logs();
    stalls = 0;
    for (int c = 0; c < 64; c++) begin
      for (int i = 0; i < PORTS; i++) begin
        cand_valid[i] = 1'b1;
        cand_hit[i] = make_hit((i + c) % BANKS, c % RAYS_PER_BANK, c * PORTS + i);
      end
      ray_end_valid = 1'b1;
      ray_end_id = {2'(c % BANKS), 6'(c % RAYS_PER_BANK)};
      @(posedge clk);
      if (cand_ready != '1 || !ray_end_ready) begin
        stalls++;
      end
      #0.2;
      while (cand_ready != '1 || !ray_end_ready) begin
        @(posedge clk);
        #0.2;
      end
    end
    cand_valid = '0;
    ray_end_valid = 1'b0;
    clk_cycles(10);
    check(stalls == 0, $sformatf("four banks and an end a cycle: %0d cycles without ready", stalls));
    ends = 0;
    for (int b = 0; b < BANKS; b++) begin
      foreach (smoke_pkg::words[b][w]) begin
        if (smoke_pkg::words[b][w].fin) begin
          ends++;
        end
      end
    end
    check(ends == 64, $sformatf("%0d ends of 64 reached the banks", ends));
    for (int b = 0; b < BANKS; b++) begin
      smoke_pkg::word_t taken [$];
      taken = smoke_pkg::words[b].find() with (item.cand);
      check(taken.size() == 64, $sformatf("bank %0d took %0d candidates of 64", b, taken.size()));
      longest_gap = 0;
      for (int w = 1; w < taken.size(); w++) begin
        int gap;
        gap = int'(taken[w].cycle - taken[w - 1].cycle);
        if (gap > longest_gap) begin
          longest_gap = gap;
        end
        check(taken[w].cand_rec[31:0] / PORTS == 32'(w), $sformatf("bank %0d candidate %0d out of order", b, w));
      end
      check(longest_gap == 1, $sformatf("bank %0d took a candidate every cycle (longest gap %0d)", b, longest_gap));
    end
  endtask

  // end fence: the end waits for every candidate of its bank transferred in its
  // own cycle or earlier, while the bank is stalled
  task automatic send_one(int port, int bank, int slot, int tag);
    cand_valid[port] = 1'b1;
    cand_hit[port] = make_hit(bank, slot, tag);
  endtask

  task automatic test_end_fence();
    int end_word;
    clear_logs();
    smoke_pkg::stall[2] = 1'b1;
    clk_cycles(3);
    send_one(0, 2, 5, 101);
    clk_cycles(1);
    send_one(0, 2, 5, 102);
    send_one(1, 2, 5, 103);
    ray_end_valid = 1'b1;
    ray_end_id = {2'd2, 6'd5};
    check(ray_end_ready && cand_ready[1:0] == 2'b11, "end and candidates accepted together");
    clk_cycles(1);
    cand_valid = '0;
    ray_end_valid = 1'b0;
    send_one(3, 2, 9, 104);
    clk_cycles(1);
    cand_valid = '0;
    clk_cycles(12);
    smoke_pkg::stall[2] = 1'b0;
    clk_cycles(20);
    end_word = -1;
    for (int w = 0; w < smoke_pkg::words[2].size(); w++) begin
      if (smoke_pkg::words[2][w].fin && smoke_pkg::words[2][w].end_slot == 6'd5) begin
        end_word = w;
      end
    end
    check(end_word >= 0, "end reached the bank");
    for (int w = 0; w < smoke_pkg::words[2].size(); w++) begin
      if (smoke_pkg::words[2][w].cand && smoke_pkg::words[2][w].cand_rec[31:0] inside {101, 102, 103}) begin
        check(w < end_word, $sformatf("candidate %0d in an earlier word than the end", smoke_pkg::words[2][w].cand_rec[31:0]));
      end
    end
  endtask

  // begin followed at once by its end; the begin's word comes first
  task automatic test_begin_end();
    logic [ID_W-1:0] id;
    int beg_word;
    int end_word;
    clear_logs();
    while (!ray_beg_ready) begin
      clk_cycles(1);
    end
    id = ray_beg_id;
    ray_beg_valid = 1'b1;
    ray_beg_tmax = 32'h4000_0000;
    clk_cycles(1);
    ray_beg_valid = 1'b0;
    ray_end_valid = 1'b1;
    ray_end_id = id;
    clk_cycles(1);
    ray_end_valid = 1'b0;
    clk_cycles(10);
    beg_word = -1;
    end_word = -1;
    foreach (smoke_pkg::words[id[7:6]][w]) begin
      if (smoke_pkg::words[id[7:6]][w].beg && smoke_pkg::words[id[7:6]][w].beg_slot == id[5:0]) begin
        beg_word = w;
      end
      if (smoke_pkg::words[id[7:6]][w].fin && smoke_pkg::words[id[7:6]][w].end_slot == id[5:0]) begin
        end_word = w;
      end
    end
    check(beg_word >= 0 && end_word > beg_word, $sformatf("begin %02h in word %0d, end in word %0d", id, beg_word, end_word));
  endtask

  // allocator: round-robin banks, lowest slots; a lowered limit during traffic
  logic [ID_W-1:0] taken_ids [$];
  int ids_above_limit = 0;

  always @(posedge clk) begin
    if (rst_n && ray_beg_valid && ray_beg_ready) begin
      taken_ids.push_back(ray_beg_id);
      if (LIMIT_W'(ray_beg_id[5:0]) >= dut.u_csr.limit) begin
        ids_above_limit++;
      end
    end
  end

  task automatic test_allocator();
    logic [31:0] word;
    taken_ids.delete();
    ray_beg_valid = 1'b1;
    clk_cycles(20);
    check(taken_ids.size() >= 18, $sformatf("begins every cycle (%0d in 20)", taken_ids.size()));
    for (int n = 0; n < 16; n++) begin
      check(taken_ids[n] == {2'(n % BANKS), 6'(n / BANKS)}, $sformatf("begin %0d took %02h", n, taken_ids[n]));
    end

    // lower the limit while begins keep coming
    reg_write(REG_CTRL, 32'h0002_0001);
    clk_cycles(10);
    check(ids_above_limit == 0, $sformatf("%0d begins at or above the limit of their cycle", ids_above_limit));
    check(!ray_beg_ready, "no slot free under the limit");

    // a slot freed under the limit is offered, one above it is not
    smoke_pkg::free_valid[3] = 1'b1;
    smoke_pkg::free_slot[3] = 6'd1;
    smoke_pkg::free_valid[0] = 1'b1;
    smoke_pkg::free_slot[0] = 6'd7;
    clk_cycles(1);
    smoke_pkg::free_valid[3] = 1'b0;
    smoke_pkg::free_valid[0] = 1'b0;
    taken_ids.delete();
    clk_cycles(20);
    check(taken_ids.size() == 1 && taken_ids[0] == {2'd3, 6'd1}, "only the freed slot under the limit");
    ray_beg_valid = 1'b0;

    // a write is clamped to 1..RAYS_PER_BANK, and ENABLE stops the offers
    reg_write(REG_CTRL, 32'h007f_0000);
    reg_read(REG_CTRL, word);
    check(word == {9'd0, 7'(RAYS_PER_BANK), 16'd0}, $sformatf("CTRL after clamped write %08h", word));
    check(!ray_beg_ready, "ENABLE 0 holds ray_beg_ready low");
    reg_write(REG_CTRL, 32'h0000_0001);
    reg_read(REG_CTRL, word);
    check(word == 32'h0001_0001, $sformatf("CTRL after write of limit 0 %08h", word));
    reg_write(REG_CTRL, 32'h0000_0000);
    fork
      reg_write(REG_CTRL, {9'd0, 7'(RAYS_PER_BANK), 15'd0, 1'b1});
      begin
        @(posedge ray_beg_ready);
        check(ray_beg_id == {2'd0, 6'd7}, $sformatf("slot above the old limit offered first (%02h)", ray_beg_id));
      end
    join
  endtask

  // registers
  task automatic test_registers();
    logic [31:0] word;
    reg_read(REG_ID, word);
    check(word == {16'h4842, 8'h01, 8'(RAYS_PER_BANK)}, $sformatf("ID %08h", word));
    reg_read(REG_CNT_CAND, word);
    check(word == 32'(cand_transfers), $sformatf("CNT_CAND %0d against %0d", word, cand_transfers));
    reg_write(REG_CNT_RET, 32'h1234_5678);
    reg_read(REG_CNT_RET, word);
    check(word == 32'h1234_5678, $sformatf("CNT_RET written %08h", word));
    reg_read(8'h3c, word);
    check(word == '0, "unused address reads 0");

    // errors in one cycle: the lowest bank wins
    smoke_pkg::perr[1] = 1'b1;
    smoke_pkg::perr_code[1] = ERR_CAND_SLOT;
    smoke_pkg::perr_slot[1] = 6'd33;
    smoke_pkg::perr[3] = 1'b1;
    smoke_pkg::perr_code[3] = ERR_END_SLOT;
    smoke_pkg::perr_slot[3] = 6'd2;
    clk_cycles(1);
    smoke_pkg::perr[1] = 1'b0;
    smoke_pkg::perr[3] = 1'b0;
    clk_cycles(5);
    reg_read(REG_ERROR, word);
    check(word == {1'b1, 3'd0, ERR_CAND_SLOT, 16'd0, 2'd1, 6'd33}, $sformatf("ERROR %08h", word));
    reg_read(REG_CNT_PERR, word);
    check(word == 32'd2, $sformatf("CNT_PERR %0d", word));
    reg_write(REG_ERROR, '0);
    reg_read(REG_STATUS, word);
    check(word[0] == 1'b0, $sformatf("STATUS after clear %08h", word));
  endtask

  // rst_n alone in each reg_clk cycle of a write: one acknowledge, and the
  // write is either cleared by the reset or applied after it
  task automatic test_core_reset_in_access();
    logic [31:0] word;
    for (int at = 0; at < 8; at++) begin
      reg_cycles(1);
      ack_rises = 0;
      rp_we = 1'b1;
      rp_addr = REG_CNT_RET;
      rp_wdata = 32'h55;
      rp_req = 1'b1;
      fork
        begin
          reg_cycles(at);
          #(0.3 * at);
          rst_n = 1'b0;
          clk_cycles(45);
          rst_n = 1'b1;
        end
        begin
          int waited;
          waited = 0;
          while (!rp_ack && waited < 80) begin
            reg_cycles(1);
            waited++;
          end
          rp_req = 1'b0;
          while (rp_ack) begin
            reg_cycles(1);
          end
        end
      join
      reg_cycles(4);
      check(ack_rises == 1, $sformatf("rst_n at %0d: %0d acknowledges", at, ack_rises));
      reg_read(REG_CNT_RET, word);
      check(word == 32'h0 || word == 32'h55, $sformatf("rst_n at %0d: CNT_RET %08h", at, word));
    end
  endtask

  // reg_rst_n alone in each reg_clk cycle of a read: no acknowledge while the
  // request stays high, and the next access in the first cycle after works
  task automatic test_register_reset_in_access();
    logic [31:0] word;
    for (int at = 0; at < 8; at++) begin
      reg_cycles(1);
      ack_rises = 0;
      rp_we = 1'b0;
      rp_addr = REG_ID;
      rp_req = 1'b1;
      reg_cycles(at);
      reg_rst_n = 1'b0;
      reg_cycles(4);
      ack_rises = 0;
      reg_rst_n = 1'b1;
      reg_cycles(12);
      check(ack_rises == 0 && !rp_ack, $sformatf("reg_rst_n at %0d: request held across the reset is not served", at));
      rp_req = 1'b0;
      reg_cycles(6);
      reg_read(REG_ID, word);
      check(word == {16'h4842, 8'h01, 8'(RAYS_PER_BANK)}, $sformatf("reg_rst_n at %0d: ID after reset %08h", at, word));
    end
    reg_rst_n = 1'b0;
    reg_cycles(4);
    reg_rst_n = 1'b1;
    rp_we = 1'b0;
    rp_addr = REG_ID;
    rp_req = 1'b1;
    reg_cycles(1);
    rp_req = 1'b0;
    reg_cycles(1);
    reg_read(REG_ID, word);
    check(word == {16'h4842, 8'h01, 8'(RAYS_PER_BANK)}, $sformatf("access just after reg_rst_n %08h", word));
  endtask

  initial begin
    reset_both();
    test_four_banks();
    test_end_fence();
    test_registers();
    reset_both();
    test_allocator();
    test_begin_end();
    test_core_reset_in_access();
    test_register_reset_in_access();
    check(quiet_faults == 0, $sformatf("%0d handshakes offered during reset", quiet_faults));
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
