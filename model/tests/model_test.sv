module model_test;
  import hitbuf_pkg::*;
  import hitbuf_model_pkg::*;

  hitbuf_model model;
  int passed;
  int failed;

  function automatic logic [HIT_W-1:0] hit_of(logic [7:0] id, bit opaque, logic [31:0] t, logic [15:0] tag_bits);
    logic [HIT_W-1:0] hit = 0;
    hit[HIT_ID_MSB:HIT_ID_LSB] = id;
    hit[HIT_OPAQUE] = opaque;
    hit[HIT_T_MSB:HIT_T_LSB] = t;
    hit[HIT_U_MSB:HIT_U_LSB] = tag_bits;
    hit[HIT_GEOM_MSB:HIT_GEOM_LSB] = tag_bits[9:0];
    return hit;
  endfunction

  function automatic logic [HIT_W-1:0] return_of(logic [HIT_W-1:0] hit);
    logic [HIT_W-1:0] data = hit;
    data[HIT_OPAQUE] = 1;
    return data;
  endfunction

  // a case passes when the model reports exactly the expected number of failures
  function automatic void expect_failures(string name, int expected);
    if (model.failure_count == expected) begin
      passed++;
    end else begin
      failed++;
      $display("case %s: %0d model failures, expected %0d", name, model.failure_count, expected);
      foreach (model.failures[i]) $display("  %s", model.failures[i]);
    end
    model = new();
  endfunction

  initial begin
    logic [HIT_W-1:0] a;
    logic [HIT_W-1:0] b;
    model = new();

    // opaque commit, its update and its return
    a = hit_of(8'h05, 1, 32'h4000_0000, 16'h1234);
    model.on_begin(8'h05, 32'h4700_0000, 10);
    model.on_candidate(0, a, 11);
    model.on_end(8'h05, 11);
    model.on_update(0, 8'h05, 32'h4000_0000, 0, 17);
    model.on_return(return_of(a), 25);
    expect_failures("opaque commit", 0);

    // an update that is not closer
    model.on_begin(8'h05, 32'h4000_0000, 10);
    model.on_candidate(0, hit_of(8'h05, 1, 32'h4100_0000, 1), 11);
    model.on_update(0, 8'h05, 32'h4100_0000, 0, 17);
    expect_failures("update not closer", 1);

    // a miss returns zeros; a stale record is caught
    model.on_begin(8'h45, 32'h4700_0000, 10);
    model.on_end(8'h45, 11);
    model.on_return({8'h45, 128'b0}, 20);
    model.on_begin(8'h45, 32'h4700_0000, 30);
    model.on_end(8'h45, 31);
    model.on_return({8'h45, 1'b1, 127'h55}, 40);
    expect_failures("miss record", 1);

    // a closer candidate that never commits
    model.on_begin(8'h85, 32'h4700_0000, 10);
    model.on_candidate(1, hit_of(8'h85, 1, 32'h4000_0000, 2), 11);
    model.on_end(8'h85, 12);
    model.on_return({8'h85, 128'b0}, 30);
    expect_failures("lost commit", 1);

    // a request, an accept that commits, and its counters
    a = hit_of(8'hc1, 0, 32'h4000_0000, 3);
    model.on_begin(8'hc1, 32'h4700_0000, 10);
    model.on_candidate(2, a, 11);
    model.on_request(8'h81, a, 20);
    model.on_end(8'hc1, 21);
    model.on_response(8'h81, KIND_ACCEPT, 30);
    model.on_update(3, 8'hc1, 32'h4000_0000, 0, 40);
    model.on_return(return_of(a), 50);
    if (model.expected_count(CNT_COMMIT) != 1 || model.expected_count(CNT_ACCEPT) != 1
        || model.expected_count(CNT_CULL) != 0) model.fail(50, "counters after an accept");
    expect_failures("accept commits", 0);

    // a stale response is counted and captured
    model.on_response(8'h07, KIND_IGNORE, 5);
    model.check_error_register({1'b1, 3'b0, 4'd4, 16'b0, 8'h07}, 40, 60, 60);
    if (model.expected_count(CNT_PERR) != 1) model.fail(60, "stale response not counted");
    expect_failures("stale response", 0);

    // accept-and-end-search that commits nothing needs an end update before the return
    a = hit_of(8'h02, 0, 32'h4200_0000, 4);
    model.on_begin(8'h02, 32'h4700_0000, 10);
    model.on_candidate(0, a, 11);
    model.on_candidate(1, hit_of(8'h02, 1, 32'h4100_0000, 5), 11);
    model.on_update(0, 8'h02, 32'h4100_0000, 0, 17);
    model.on_request(8'h01, a, 20);
    model.on_end(8'h02, 21);
    model.on_response(8'h01, KIND_ACCEPT_END, 30);
    model.on_return(return_of(hit_of(8'h02, 1, 32'h4100_0000, 5)), 50);
    expect_failures("missing end update", 1);

    // the same with its end-only update
    a = hit_of(8'h02, 0, 32'h4200_0000, 4);
    b = hit_of(8'h02, 1, 32'h4100_0000, 5);
    model.on_begin(8'h02, 32'h4700_0000, 10);
    model.on_candidate(0, a, 11);
    model.on_candidate(1, b, 11);
    model.on_update(0, 8'h02, 32'h4100_0000, 0, 17);
    model.on_request(8'h01, a, 20);
    model.on_end(8'h02, 21);
    model.on_response(8'h01, KIND_ACCEPT_END, 30);
    model.on_update(0, 8'h02, 32'h4100_0000, 1, 40);
    model.on_return(return_of(b), 50);
    expect_failures("end-only update", 0);

    // equal t from two ports: either record may return
    a = hit_of(8'h03, 1, 32'h4000_0000, 6);
    b = hit_of(8'h03, 1, 32'h4000_0000, 7);
    model.on_begin(8'h03, 32'h4700_0000, 10);
    model.on_candidate(0, a, 11);
    model.on_candidate(1, b, 11);
    model.on_end(8'h03, 11);
    model.on_update(0, 8'h03, 32'h4000_0000, 0, 17);
    model.on_return(return_of(b), 30);
    expect_failures("equal t", 0);

    // -0.0 commits and may come back as +0.0
    a = hit_of(8'h04, 1, 32'h8000_0000, 8);
    model.on_begin(8'h04, 32'h4700_0000, 10);
    model.on_candidate(0, a, 11);
    model.on_end(8'h04, 12);
    model.on_update(0, 8'h04, 32'h0000_0000, 0, 17);
    model.on_return(return_of(hit_of(8'h04, 1, 32'h0000_0000, 8)), 30);
    if (model.expected_count(CNT_PERR) != 0) model.fail(30, "-0.0 counted as an error");
    expect_failures("minus zero", 0);

    // NaN and negative t are errors; the generation must flip on reissue
    model.on_begin(8'h06, 32'h4700_0000, 10);
    model.on_candidate(0, hit_of(8'h06, 1, 32'h7fc0_0000, 9), 11);
    model.on_candidate(1, hit_of(8'h06, 1, 32'hbf80_0000, 9), 11);
    a = hit_of(8'h06, 0, 32'h4000_0000, 10);
    b = hit_of(8'h06, 0, 32'h3f00_0000, 11);
    model.on_candidate(2, a, 12);
    model.on_candidate(2, b, 13);
    model.on_request(8'h09, a, 20);
    model.on_response(8'h09, KIND_IGNORE, 25);
    model.on_request(8'h09, b, 30);
    if (model.expected_count(CNT_PERR) != 2) model.fail(30, "bad t not counted");
    expect_failures("errors and generation", 1);

    // a begin at or above the ray limit
    model.on_control_write({9'b0, 7'd4, 15'b0, 1'b1});
    model.on_control_write_done(100);
    model.on_begin(8'h08, 32'h4700_0000, 200);
    expect_failures("ray limit", 1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
