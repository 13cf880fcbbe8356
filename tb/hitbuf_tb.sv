`timescale 1ns / 1ps

module hitbuf_tb;
  import hitbuf_pkg::*;
  import hitbuf_model_pkg::*;
  import hitbuf_tb_pkg::*;

  // clocks and resets
  real period_ns;
  real reg_period_ns;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  // traversal side
  logic cand_valid [PORTS];
  logic [HIT_W-1:0] cand_hit [PORTS];
  logic cand_ready [PORTS];
  logic ray_beg_valid;
  logic [T_W-1:0] ray_beg_tmax;
  logic ray_beg_ready;
  logic [ID_W-1:0] ray_beg_id;
  logic ray_end_valid;
  logic [ID_W-1:0] ray_end_id;
  logic ray_end_ready;
  logic dupd_valid [BANKS];
  logic [ID_W-1:0] dupd_id [BANKS];
  logic [T_W-1:0] dupd_t [BANKS];
  logic dupd_end [BANKS];

  // shader side
  logic ah_req_valid;
  logic ah_req_ready;
  logic [AH_REQ_W-1:0] ah_req_data;
  logic ah_rsp_valid;
  logic ah_rsp_ready;
  logic [TAG_W-1:0] ah_rsp_tag;
  logic [1:0] ah_rsp_kind;
  logic ret_valid;
  logic ret_ready;
  logic [HIT_W-1:0] ret_data;

  // register port and scan
  logic rp_req;
  logic rp_we;
  logic [7:0] rp_addr;
  logic [31:0] rp_wdata;
  logic rp_ack;
  logic [31:0] rp_rdata;
  logic scan_en;
  logic [SCAN_ALL-1:0] scan_in;
  logic [SCAN_ALL-1:0] scan_out;

  hitbuf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .cand0_valid   (cand_valid[0]),
    .cand0_ready   (cand_ready[0]),
    .cand0_hit     (cand_hit[0]),
    .cand1_valid   (cand_valid[1]),
    .cand1_ready   (cand_ready[1]),
    .cand1_hit     (cand_hit[1]),
    .cand2_valid   (cand_valid[2]),
    .cand2_ready   (cand_ready[2]),
    .cand2_hit     (cand_hit[2]),
    .cand3_valid   (cand_valid[3]),
    .cand3_ready   (cand_ready[3]),
    .cand3_hit     (cand_hit[3]),
    .ray_beg_valid (ray_beg_valid),
    .ray_beg_ready (ray_beg_ready),
    .ray_beg_tmax  (ray_beg_tmax),
    .ray_beg_id    (ray_beg_id),
    .ray_end_valid (ray_end_valid),
    .ray_end_ready (ray_end_ready),
    .ray_end_id    (ray_end_id),
    .dupd0_valid   (dupd_valid[0]),
    .dupd0_id      (dupd_id[0]),
    .dupd0_t       (dupd_t[0]),
    .dupd0_end     (dupd_end[0]),
    .dupd1_valid   (dupd_valid[1]),
    .dupd1_id      (dupd_id[1]),
    .dupd1_t       (dupd_t[1]),
    .dupd1_end     (dupd_end[1]),
    .dupd2_valid   (dupd_valid[2]),
    .dupd2_id      (dupd_id[2]),
    .dupd2_t       (dupd_t[2]),
    .dupd2_end     (dupd_end[2]),
    .dupd3_valid   (dupd_valid[3]),
    .dupd3_id      (dupd_id[3]),
    .dupd3_t       (dupd_t[3]),
    .dupd3_end     (dupd_end[3]),
    .ah_req_valid  (ah_req_valid),
    .ah_req_ready  (ah_req_ready),
    .ah_req_data   (ah_req_data),
    .ah_rsp_valid  (ah_rsp_valid),
    .ah_rsp_ready  (ah_rsp_ready),
    .ah_rsp_tag    (ah_rsp_tag),
    .ah_rsp_kind   (ah_rsp_kind),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_data      (ret_data),
    .rp_req        (rp_req),
    .rp_we         (rp_we),
    .rp_addr       (rp_addr),
    .rp_wdata      (rp_wdata),
    .rp_ack        (rp_ack),
    .rp_rdata      (rp_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  hitbuf_model model;
  random_source rng;
  string test_name;
  int seed;
  longint cycle;
  int bench_failures;
  string bench_messages[$];
  longint watchdog_cycles;
  bit clocks_on;

  function automatic void bench_fail(string text);
    bench_failures++;
    if (bench_messages.size() < 60) bench_messages.push_back($sformatf("cycle %0d: %s", cycle, text));
    if (bench_failures <= 200) $display("FAIL bench cycle %0d: %s", cycle, text);
  endfunction

  `include "tb_traversal.svh"
  `include "tb_shader.svh"
  `include "tb_monitor.svh"
  `include "tb_register.svh"
  `include "tb_reset.svh"
  `include "tb_sequences.svh"
  `include "tb_runs.svh"
  `include "seq_pipeline_progress.svh"
  `include "tb_directed.svh"
  `include "tb_tests.svh"

  // clocks
  // clocks start once the period is read
  initial begin
    clk = 0;
    wait (clocks_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 0;
    wait (clocks_on);
    #(reg_period_ns / 4.0);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    sample_edge();
  end

  always @(negedge clk) begin
    drive_edge();
  end

  // watchdog
  initial begin
    wait (watchdog_cycles > 0);
    while (cycle < watchdog_cycles) @(posedge clk);
    bench_fail($sformatf("watchdog: the run did not finish within %0d cycles", watchdog_cycles));
    finish_run();
  end

  function automatic void print_summary();
    $display("checks %0d, model failures %0d, bench failures %0d, cycles %0d", model.checks, model.failure_count,
             bench_failures, cycle);
  endfunction

  task automatic finish_run();
    print_summary();
    if (model.failure_count == 0 && bench_failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    clocks_on = 0;
    period_ns = 0.937;
    reg_period_ns = 10.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 0.937;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    register_trace = $test$plusargs("register_trace");
    model = new();
    rng = new(seed + 1000 * test_name.len());
    cycle = 0;
    watchdog_cycles = 0;
    initialize_inputs();
    clocks_on = 1;
    run_test();
    finish_run();
  end

endmodule
