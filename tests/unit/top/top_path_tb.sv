`timescale 1ns/100fs

module top_path_tb;
  import hitbuf_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;

  logic                 cand_valid = 1'b0;
  logic                 cand_ready;
  logic [HIT_W-1:0]     cand_hit = '0;
  logic                 ray_beg_valid = 1'b0;
  logic                 ray_beg_ready;
  logic [T_W-1:0]       ray_beg_tmax = '0;
  logic [ID_W-1:0]      ray_beg_id;
  logic                 ray_end_valid = 1'b0;
  logic                 ray_end_ready;
  logic [ID_W-1:0]      ray_end_id = '0;
  logic [BANKS-1:0]     dupd_valid;
  logic [BANKS-1:0][ID_W-1:0] dupd_id;
  logic [BANKS-1:0][T_W-1:0]  dupd_t;
  logic                 ret_valid;
  logic [HIT_W-1:0]     ret_data;
  logic [SCAN_ALL-1:0]  scan_out;

  hitbuf dut (
    .clk (clk), .rst_n (rst_n), .reg_clk (reg_clk), .reg_rst_n (reg_rst_n),
    .cand0_valid (cand_valid), .cand0_ready (cand_ready), .cand0_hit (cand_hit),
    .cand1_valid (1'b0), .cand1_ready (), .cand1_hit ('0),
    .cand2_valid (1'b0), .cand2_ready (), .cand2_hit ('0),
    .cand3_valid (1'b0), .cand3_ready (), .cand3_hit ('0),
    .ray_beg_valid (ray_beg_valid), .ray_beg_ready (ray_beg_ready), .ray_beg_tmax (ray_beg_tmax),
    .ray_beg_id (ray_beg_id),
    .ray_end_valid (ray_end_valid), .ray_end_ready (ray_end_ready), .ray_end_id (ray_end_id),
    .dupd0_valid (dupd_valid[0]), .dupd0_id (dupd_id[0]), .dupd0_t (dupd_t[0]), .dupd0_end (),
    .dupd1_valid (dupd_valid[1]), .dupd1_id (dupd_id[1]), .dupd1_t (dupd_t[1]), .dupd1_end (),
    .dupd2_valid (dupd_valid[2]), .dupd2_id (dupd_id[2]), .dupd2_t (dupd_t[2]), .dupd2_end (),
    .dupd3_valid (dupd_valid[3]), .dupd3_id (dupd_id[3]), .dupd3_t (dupd_t[3]), .dupd3_end (),
    .ah_req_valid (), .ah_req_ready (1'b1), .ah_req_data (),
    .ah_rsp_valid (1'b0), .ah_rsp_ready (), .ah_rsp_tag ('0), .ah_rsp_kind ('0),
    .ret_valid (ret_valid), .ret_ready (1'b1), .ret_data (ret_data),
    .rp_req (1'b0), .rp_we (1'b0), .rp_addr ('0), .rp_wdata ('0), .rp_ack (), .rp_rdata (),
    .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  always #0.4685 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  int failures = 0;
  int checks = 0;

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("FAIL %s", what);
    end
  endtask

  task automatic clk_cycles(int n);
    repeat (n) @(posedge clk);
    #0.2;
  endtask

  // begin a ray and return its ID
  task automatic begin_ray(logic [31:0] tmax, output logic [ID_W-1:0] id);
    while (!ray_beg_ready) begin
      clk_cycles(1);
    end
    id = ray_beg_id;
    ray_beg_valid = 1'b1;
    ray_beg_tmax = tmax;
    clk_cycles(1);
    ray_beg_valid = 1'b0;
  endtask

  // an opaque candidate; its update must be seen at the sixth edge after its transfer
  task automatic opaque_hit(logic [ID_W-1:0] id, logic [31:0] t, logic [31:0] tag);
    int edges;
    cand_hit = '0;
    cand_hit[HIT_ID_MSB:HIT_ID_LSB] = id;
    cand_hit[HIT_OPAQUE] = 1'b1;
    cand_hit[HIT_T_MSB:HIT_T_LSB] = t;
    cand_hit[31:0] = tag;
    cand_valid = 1'b1;
    while (!cand_ready) begin
      clk_cycles(1);
    end
    @(posedge clk);
    #0.2;
    cand_valid = 1'b0;
    edges = 0;
    while (!dupd_valid[id[7:6]] && edges < 20) begin
      @(posedge clk);
      edges++;
    end
    check(edges == 6 && dupd_id[id[7:6]] == id && dupd_t[id[7:6]] == t,
          $sformatf("update of %02h seen %0d edges after the transfer, t %08h", id, edges, dupd_t[id[7:6]]));
    #0.2;
  endtask

  task automatic end_ray(logic [ID_W-1:0] id, logic [HIT_W-1:0] expected);
    int waited;
    ray_end_valid = 1'b1;
    ray_end_id = id;
    while (!ray_end_ready) begin
      clk_cycles(1);
    end
    clk_cycles(1);
    ray_end_valid = 1'b0;
    waited = 0;
    while (!ret_valid && waited < 40) begin
      clk_cycles(1);
      waited++;
    end
    check(ret_valid && ret_data == expected, $sformatf("return of %02h: %034h", id, ret_data));
    clk_cycles(1);
  endtask

  initial begin
    logic [ID_W-1:0] hit_ray;
    logic [ID_W-1:0] miss_ray;
    logic [HIT_W-1:0] expected;
    clk_cycles(50);
    check(!$isunknown({cand_ready, ray_beg_ready, ray_end_ready, dupd_valid, ret_valid, dut.ah_req_valid,
                       dut.ah_rsp_ready, dut.rp_ack}),
          "control outputs known in reset");
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    begin
      int edges;
      edges = 0;
      while (!(cand_ready && ray_beg_ready && ray_end_ready) && edges < 20) begin
        @(posedge clk);
        edges++;
      end
      check(edges <= 8, $sformatf("readies rose %0d edges after reset", edges));
    end
    clk_cycles(10);

    begin_ray(32'h4100_0000, hit_ray);
    begin_ray(32'h4100_0000, miss_ray);
    clk_cycles(2);
    opaque_hit(hit_ray, 32'h4000_0000, 32'h0000_abcd);
    opaque_hit(hit_ray, 32'h3f80_0000, 32'h0000_1234);

    expected = '0;
    expected[HIT_ID_MSB:HIT_ID_LSB] = hit_ray;
    expected[HIT_OPAQUE] = 1'b1;
    expected[HIT_T_MSB:HIT_T_LSB] = 32'h3f80_0000;
    expected[31:0] = 32'h0000_1234;
    end_ray(hit_ray, expected);

    expected = '0;
    expected[HIT_ID_MSB:HIT_ID_LSB] = miss_ray;
    end_ray(miss_ray, expected);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
