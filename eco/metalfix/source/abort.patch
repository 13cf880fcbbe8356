--- a/design.json
+++ b/design.json
@@ -86,7 +86,9 @@
       "+test=registers",
       "+test=resets",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=abort",
+      "+test=abort_traffic"
     ],
     "timescale": "1ns/1ps"
   },
--- a/designs/hitbuf_anyhit.json
+++ b/designs/hitbuf_anyhit.json
@@ -75,7 +75,9 @@
       "+test=registers",
       "+test=resets",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=abort",
+      "+test=abort_traffic"
     ],
     "timescale": "1ns/1ps"
   },
--- a/designs/hitbuf_bank.json
+++ b/designs/hitbuf_bank.json
@@ -75,7 +75,9 @@
       "+test=registers",
       "+test=resets",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=abort",
+      "+test=abort_traffic"
     ],
     "timescale": "1ns/1ps"
   },
--- a/model/hitbuf_model_pkg.sv
+++ b/model/hitbuf_model_pkg.sv
@@ -18,7 +18,7 @@
   localparam int CNT_IGNORE = 4;
   localparam int CNT_ACCEPT = 5;
   localparam int CNT_ACCEPT_END = 6;
-  localparam int CNT_RSP_ERROR = 7;
+  localparam int CNT_ABORT = 7;
   localparam int CNT_RET = 8;
   localparam int CNT_PERR = 9;
 
@@ -265,11 +265,17 @@
 
     // ray begin
 
-    // no update of a ray may leave once its ID is offered again
+    // no update of a ray may leave once its ID is offered again, and each
+    // end-search response has sent its one update with end = 1 by then
     function void on_offer(logic [ID_W-1:0] id, longint cycle);
       ray_state ray = newest_ray(id);
       if (ray == null) return;
-      if (ray.ended && ray.offer_cycle < 0) ray.offer_cycle = cycle;
+      if (ray.ended && ray.offer_cycle < 0) begin
+        ray.offer_cycle = cycle;
+        expect_true(ray.end_updates == ray.accept_end_count, cycle,
+                    $sformatf("ID %02x offered again after %0d end updates for %0d end-search responses", id,
+                              ray.end_updates, ray.accept_end_count));
+      end
     endfunction
 
     function void on_begin(logic [ID_W-1:0] id, logic [31:0] tmax, longint cycle);
@@ -385,10 +391,10 @@
       end
       if (end_search) begin
         expect_true(ray.first_accept_end_cycle >= 0 && ray.first_accept_end_cycle + EARLIEST_RSP <= cycle - 1, cycle,
-                    $sformatf("update of ID %02x has end = 1 with no accept-and-end-search before it", id));
+                    $sformatf("update of ID %02x has end = 1 with no end-search response before it", id));
         ray.end_updates++;
         expect_true(ray.end_updates <= ray.accept_end_count, cycle,
-                    $sformatf("ID %02x: %0d end updates for %0d accept-and-end-search responses", id, ray.end_updates,
+                    $sformatf("ID %02x: %0d end updates for %0d end-search responses", id, ray.end_updates,
                               ray.accept_end_count));
         if (ray.first_end_update_cycle < 0) ray.first_end_update_cycle = cycle;
         ray.last_end_update_cycle = cycle;
@@ -467,14 +473,12 @@
       ray = tag_ray[index];
       tag_outstanding[index] = 0;
       outstanding_tags--;
+      // kind 3 on a valid tag is an abort, no protocol error
       case (kind)
         KIND_IGNORE: counts[CNT_IGNORE]++;
         KIND_ACCEPT: counts[CNT_ACCEPT]++;
         KIND_ACCEPT_END: counts[CNT_ACCEPT_END]++;
-        default: begin
-          counts[CNT_RSP_ERROR]++;
-          note_error(ERR_RSP_KIND, tag, cycle);
-        end
+        default: counts[CNT_ABORT]++;
       endcase
       if (ray == null) return;
       ray.outstanding--;
@@ -483,7 +487,9 @@
         accept = new(ITEM_ACCEPT, tag_item[index].hit, cycle, -1);
         ray.items.push_back(accept);
       end
-      if (kind == KIND_ACCEPT_END) begin
+      // an abort ends the search as an accept-and-end-search that does not
+      // commit, so both count as end-search responses here
+      if (kind == KIND_ACCEPT_END || kind == KIND_ABORT) begin
         ray.accept_end_count++;
         ray.last_accept_end_cycle = cycle;
         if (ray.first_accept_end_cycle < 0) ray.first_accept_end_cycle = cycle;
@@ -507,8 +513,10 @@
                   $sformatf("return for ID %02x too soon after its last response", id));
       expect_true(ray.outstanding == 0, cycle,
                   $sformatf("return for ID %02x with %0d requests unanswered", id, ray.outstanding));
-      expect_true(ray.accept_end_count == 0 || ray.last_end_update_cycle > ray.last_accept_end_cycle, cycle,
-                  $sformatf("return for ID %02x before the update with end = 1", id));
+      expect_true(ray.end_updates == ray.accept_end_count
+                  && (ray.accept_end_count == 0 || ray.last_end_update_cycle > ray.last_accept_end_cycle), cycle,
+                  $sformatf("return for ID %02x after %0d updates with end = 1 for %0d end-search responses", id,
+                            ray.end_updates, ray.accept_end_count));
       if (ray.winners.size() == 0) begin
         expect_true(record == 0, cycle,
                     $sformatf("return for ID %02x: a miss must be all zero, got %032x", id, record));
--- a/model/tests/model_test.sv
+++ b/model/tests/model_test.sv
@@ -156,6 +156,42 @@
     model.on_begin(8'h08, 32'h4700_0000, 200);
     expect_failures("ray limit", 1);
 
+    // an abort: counted apart, no error, and one end-only update with tmax before the return
+    a = hit_of(8'h06, 0, 32'h4200_0000, 8);
+    model.on_begin(8'h06, 32'h4700_0000, 10);
+    model.on_candidate(0, a, 11);
+    model.on_request(8'h02, a, 20);
+    model.on_response(8'h02, KIND_ABORT, 30);
+    model.on_update(0, 8'h06, 32'h4700_0000, 1, 40);
+    model.on_end(8'h06, 41);
+    model.on_return({8'h06, 128'b0}, 50);
+    if (model.expected_count(CNT_ABORT) != 1 || model.expected_count(CNT_PERR) != 0) model.fail(50, "abort counters");
+    expect_failures("abort", 0);
+
+    // an aborted ray's ID offered again before its end-only update
+    model.on_begin(8'h06, 32'h4700_0000, 10);
+    model.on_candidate(0, a, 11);
+    model.on_request(8'h02, a, 20);
+    model.on_response(8'h02, KIND_ABORT, 30);
+    model.on_end(8'h06, 31);
+    model.on_offer(8'h06, 45);
+    expect_failures("abort update after the offer", 1);
+
+    // two updates with end = 1 for one abort
+    model.on_begin(8'h06, 32'h4700_0000, 10);
+    model.on_candidate(0, a, 11);
+    model.on_request(8'h02, a, 20);
+    model.on_response(8'h02, KIND_ABORT, 30);
+    model.on_update(0, 8'h06, 32'h4700_0000, 1, 40);
+    model.on_update(0, 8'h06, 32'h4700_0000, 1, 41);
+    expect_failures("two end updates for one abort", 1);
+
+    // kind 3 on a stale tag is a code 4 error
+    model.on_response(8'h83, KIND_ABORT, 5);
+    model.check_error_register({1'b1, 3'b0, 4'd4, 16'b0, 8'h83}, 40, 60, 60);
+    if (model.expected_count(CNT_PERR) != 1 || model.expected_count(CNT_ABORT) != 0) model.fail(60, "stale abort counters");
+    expect_failures("stale abort", 0);
+
     $display("%0d passed, %0d failed", passed, failed);
     $finish;
   end
--- a/protocol/anyhit_messages.m
+++ b/protocol/anyhit_messages.m
@@ -19,7 +19,8 @@
   DRAIN_LIMIT: 18;
 
   -- 0 is the plan. 1 leaves a response that fails the tag check on the
-  -- channel, so that it arrives again and again
+  -- channel, so that it arrives again and again. 2 ends the search on an
+  -- abort but owes no end update for it
   FAULT: 0;
 
 type
@@ -30,7 +31,7 @@
   Position: scalarset(CHANNEL);
   QueuePosition: 0..CSLOTS-1;
 
-  Kind: enum { IGNORE, ACCEPT, ACCEPT_END, ERROR_KIND };
+  Kind: enum { IGNORE, ACCEPT, ACCEPT_END, ABORT };
   RayState: enum { FREE, ACTIVE, ENDED };
   CslotState: enum { IDLE, QUEUED, OUTSTANDING, RESPONDING };
 
@@ -43,7 +44,11 @@
   BankState: record
     ray: RayState;
     end_search: boolean;
-    pending_end: boolean;
+    -- end updates owed, one per accept-and-end-search or abort
+    pending_end: 0..CSLOTS;
+
+    -- checker state: end-search responses whose end update has not left
+    ends_unsent: 0..CSLOTS;
     cslot: array [Cslot] of CandidateSlot;
     queue: array [QueuePosition] of Cslot;
     queue_count: 0..CSLOTS;
@@ -103,7 +108,8 @@
   for b: Bank do
     bank[b].ray := FREE;
     bank[b].end_search := false;
-    bank[b].pending_end := false;
+    bank[b].pending_end := 0;
+    bank[b].ends_unsent := 0;
     for c: Cslot do
       clear_cslot(b, c);
     end;
@@ -199,21 +205,24 @@
   end;
 
   rule "end update sent"
-    bank[b].pending_end
+    bank[b].pending_end > 0
   ==>
   begin
     step();
     assert bank[b].ray != FREE "end update of a freed slot";
-    bank[b].pending_end := false;
+    assert bank[b].ends_unsent > 0 "an end update that no response owes";
+    bank[b].pending_end := bank[b].pending_end - 1;
+    bank[b].ends_unsent := bank[b].ends_unsent - 1;
   end;
 
   rule "ray finishes"
     bank[b].ray = ENDED
-    & !bank[b].pending_end
+    & bank[b].pending_end = 0
     & forall c: Cslot do bank[b].cslot[c].state = IDLE endforall
   ==>
   begin
     step();
+    assert bank[b].ends_unsent = 0 "the ray finishes before the end update of each end-search response";
     bank[b].ray := FREE;
     bank[b].end_search := false;
   end;
@@ -240,9 +249,12 @@
   begin
     step();
     assert bank[b].ray != FREE "response for a freed slot";
-    if bank[b].cslot[c].kind = ACCEPT_END then
+    if bank[b].cslot[c].kind = ACCEPT_END | bank[b].cslot[c].kind = ABORT then
       bank[b].end_search := true;
-      bank[b].pending_end := true;
+      bank[b].ends_unsent := bank[b].ends_unsent + 1;
+      if !(FAULT = 2 & bank[b].cslot[c].kind = ABORT) then
+        bank[b].pending_end := bank[b].pending_end + 1;
+      end;
     end;
     clear_cslot(b, c);
   end;
@@ -293,7 +305,7 @@
   end;
 end;
 
--- the shader answers late, in any order, may duplicate and may answer kind 3
+-- the shader answers late, in any order, may duplicate and may abort (kind 3)
 
 ruleset i: Index; k: Kind; copies: 1..2 do
   rule "shader answers"
@@ -343,12 +355,8 @@
       bank[b].cslot[c].state := RESPONDING;
       undefine bank[b].cslot[c].index;
 
-      -- kind 3 on a valid tag is an ignore and an error
-      if channel[p].kind = ERROR_KIND then
-        bank[b].cslot[c].kind := IGNORE;
-      else
-        bank[b].cslot[c].kind := channel[p].kind;
-      end;
+      -- kind 3 on a valid tag goes to the bank as an abort
+      bank[b].cslot[c].kind := channel[p].kind;
 
       outstanding[i] := false;
       generation[i] := (generation[i] + 1) % GENERATIONS;
@@ -403,7 +411,7 @@
 invariant "a free slot owns nothing"
   forall b: Bank do
     bank[b].ray = FREE ->
-      (!bank[b].pending_end
+      (bank[b].pending_end = 0
        & forall c: Cslot do bank[b].cslot[c].state = IDLE endforall)
   endforall;
 
--- a/rtl/ah_kind_decode.sv
+++ b/rtl/ah_kind_decode.sv
@@ -22,8 +22,9 @@
   AND2x2_ASAP7_75t_R u_keep_accept_end (.A (kind[1]), .B (kind_n[0]), .Y (is_accept_end));
   AND2x2_ASAP7_75t_R u_keep_error (.A (kind[0]), .B (kind[1]), .Y (is_error));
 
-  // kind sent to the bank: kind 3 goes as an ignore
-  AND2x2_ASAP7_75t_R u_keep_bank0 (.A (kind[0]), .B (kind_n[1]), .Y (bank_kind[0]));
-  AND2x2_ASAP7_75t_R u_keep_bank1 (.A (kind[1]), .B (kind_n[0]), .Y (bank_kind[1]));
+  // kind sent to the bank: every kind goes as it is, kind 3 as an abort. Each gate
+  // takes its bit on both pins, as the metal fix reconnects it.
+  AND2x2_ASAP7_75t_R u_keep_bank0 (.A (kind[0]), .B (kind[0]), .Y (bank_kind[0]));
+  AND2x2_ASAP7_75t_R u_keep_bank1 (.A (kind[1]), .B (kind[1]), .Y (bank_kind[1]));
 
 endmodule
--- a/rtl/ah_rsp.sv
+++ b/rtl/ah_rsp.sv
@@ -119,8 +119,8 @@
   end
 
   // table read stage
-  // kind 3 on a valid tag goes to the bank as an ignore (the decode's bank
-  // kind), so its candidate slot frees
+  // kind 3 on a valid tag goes to the bank as an abort (the decode's bank
+  // kind), which frees its candidate slot and ends the ray's search
   logic       read_valid;
   logic [1:0] read_kind;
 
--- a/rtl/bank_kind_decode.sv
+++ b/rtl/bank_kind_decode.sv
@@ -8,13 +8,12 @@
   output logic       end_search
 );
 
-  logic [0:0] kind_n;
-
   // kind 1 or 2 may commit
   XOR2x1_ASAP7_75t_R u_keep_accept (.A (kind[0]), .B (kind[1]), .Y (accept));
 
-  // kind 2 ends the search
-  INVx1_ASAP7_75t_R u_keep_inv0 (.A (kind[0]), .Y (kind_n[0]));
-  AND2x2_ASAP7_75t_R u_keep_end (.A (kind[1]), .B (kind_n[0]), .Y (end_search));
+  // kind 2 and kind 3 (abort) end the search. The gate takes kind[1] on both pins, as the
+  // metal fix reconnects it. The fix leaves the inverter u_keep_inv0 without a load in the
+  // layout; it is left out here, since synthesis stops on a kept cell that nothing reads.
+  AND2x2_ASAP7_75t_R u_keep_end (.A (kind[1]), .B (kind[1]), .Y (end_search));
 
 endmodule
--- a/rtl/bank_rsp.sv
+++ b/rtl/bank_rsp.sv
@@ -116,7 +116,7 @@
   end
 
   // accept commits only if strictly closer, the sign bit aside; kind 3 is
-  // taken as an ignore
+  // an abort, which ends the search and commits nothing
   logic accept;
   logic end_search;
   logic closer;
--- a/rtl/csr_error_enable.sv
+++ b/rtl/csr_error_enable.sv
@@ -7,9 +7,12 @@
   output logic error_capture
 );
 
+  // kind 3 is an abort, no error: both enables are off. The metal fix moves both B pins
+  // to a spare TIELO and leaves the base's TIEHI without a load; here the tie of the
+  // same name is a TIELO, which gives the same function.
   logic on;
 
-  TIEHIx1_ASAP7_75t_R u_keep_on (.H (on));
+  TIELOx1_ASAP7_75t_R u_keep_on (.L (on));
   AND2x2_ASAP7_75t_R u_keep_count (.A (rsp_kind_event), .B (on), .Y (perr_count));
   AND2x2_ASAP7_75t_R u_keep_capture (.A (rsp_kind_event), .B (on), .Y (error_capture));
 
--- a/rtl/hitbuf_csr.sv
+++ b/rtl/hitbuf_csr.sv
@@ -275,7 +275,7 @@
     counter_step[REG_CNT_IGNORE - REG_CNT_CAND] = 3'(ah_ignore_q);
     counter_step[REG_CNT_ACCEPT - REG_CNT_CAND] = 3'(ah_accept_q);
     counter_step[REG_CNT_ACCEPT_END - REG_CNT_CAND] = 3'(ah_accept_end_q);
-    counter_step[REG_CNT_RSP_ERROR - REG_CNT_CAND] = 3'(ah_rsp_error_q);
+    counter_step[REG_CNT_ABORT - REG_CNT_CAND] = 3'(ah_rsp_error_q);
     counter_step[REG_CNT_RET - REG_CNT_CAND] = 3'(ret_fire_q);
     counter_step[REG_CNT_PERR - REG_CNT_CAND] = 3'(ah_stale_q) + 3'(kind_error_count);
     for (int b = 0; b < BANKS; b++) begin
--- a/rtl/hitbuf_pkg.sv
+++ b/rtl/hitbuf_pkg.sv
@@ -43,7 +43,7 @@
   localparam logic [1:0] KIND_IGNORE = 2'd0;
   localparam logic [1:0] KIND_ACCEPT = 2'd1;
   localparam logic [1:0] KIND_ACCEPT_END = 2'd2;
-  localparam logic [1:0] KIND_ERROR = 2'd3;
+  localparam logic [1:0] KIND_ABORT = 2'd3;
 
   // protocol error codes, as captured in the ERROR register
   localparam logic [3:0] ERR_NONE = 4'd0;
@@ -51,6 +51,7 @@
   localparam logic [3:0] ERR_CAND_SLOT = 4'd2;
   localparam logic [3:0] ERR_END_SLOT = 4'd3;
   localparam logic [3:0] ERR_RSP_STALE = 4'd4;
+  // code 5, kind 3 on a valid tag, is retired: kind 3 is an abort
   localparam logic [3:0] ERR_RSP_KIND = 4'd5;
 
   // scan chains per level; the top's ports carry every level's chains
@@ -73,7 +74,7 @@
   localparam logic [7:0] REG_CNT_IGNORE = 8'h14;
   localparam logic [7:0] REG_CNT_ACCEPT = 8'h15;
   localparam logic [7:0] REG_CNT_ACCEPT_END = 8'h16;
-  localparam logic [7:0] REG_CNT_RSP_ERROR = 8'h17;
+  localparam logic [7:0] REG_CNT_ABORT = 8'h17;
   localparam logic [7:0] REG_CNT_RET = 8'h18;
   localparam logic [7:0] REG_CNT_PERR = 8'h19;
 
--- a/rtl/hitbuf_revision.sv
+++ b/rtl/hitbuf_revision.sv
@@ -5,9 +5,10 @@
   output logic [7:0] revision
 );
 
-  // 8'h01
-  TIEHIx1_ASAP7_75t_R u_keep_rev0 (.H (revision[0]));
-  TIELOx1_ASAP7_75t_R u_keep_rev1 (.L (revision[1]));
+  // 8'h02, the metal fix's revision. The metal fix moves the loads of bits 0 and 1 to spare
+  // ties of the other value; here the ties of the same names change value instead.
+  TIELOx1_ASAP7_75t_R u_keep_rev0 (.L (revision[0]));
+  TIEHIx1_ASAP7_75t_R u_keep_rev1 (.H (revision[1]));
   TIELOx1_ASAP7_75t_R u_keep_rev2 (.L (revision[2]));
   TIELOx1_ASAP7_75t_R u_keep_rev3 (.L (revision[3]));
   TIELOx1_ASAP7_75t_R u_keep_rev4 (.L (revision[4]));
--- a/tb/hitbuf_tb.sv
+++ b/tb/hitbuf_tb.sv
@@ -139,6 +139,7 @@
   `include "tb_runs.svh"
   `include "seq_pipeline_progress.svh"
   `include "tb_directed.svh"
+  `include "tb_abort.svh"
   `include "tb_tests.svh"
 
   // clocks
--- a/tb/tb_abort.svh
+++ b/tb/tb_abort.svh
@@ -0,0 +1,392 @@
+  // runs of the abort: kind 3 on a valid tag ends the ray's search without a commit
+
+  // updates with end = 1 per ray ID, and the last abort the unit took
+  int end_updates_seen [int];
+  longint last_abort_cycle = -1;
+
+  always @(posedge clk) begin
+    if (rst_n === 1'b1) begin
+      for (int b = 0; b < BANKS; b++) begin
+        if (dupd_valid[b] === 1'b1 && dupd_end[b] === 1'b1) begin
+          if (end_updates_seen.exists(dupd_id[b])) end_updates_seen[dupd_id[b]]++;
+          else end_updates_seen[dupd_id[b]] = 1;
+        end
+      end
+      if (ah_rsp_valid && ah_rsp_ready === 1'b1 && ah_rsp_kind == KIND_ABORT) last_abort_cycle = cycle;
+    end
+  end
+
+  function automatic int end_updates_of(logic [ID_W-1:0] id);
+    return end_updates_seen.exists(id) ? end_updates_seen[id] : 0;
+  endfunction
+
+  // wait until a ray has sent a number of updates with end = 1, then a while
+  // longer, and check that no more came
+  task automatic expect_end_updates(logic [ID_W-1:0] id, int wanted, string step);
+    longint start = cycle;
+    while (end_updates_of(id) < wanted && cycle - start < 200) @(posedge clk);
+    wait_cycles(20);
+    model.expect_true(end_updates_of(id) == wanted, cycle,
+                      $sformatf("%s: ID %02x sent %0d updates with end = 1, %0d wanted", step, id,
+                                end_updates_of(id), wanted));
+  endtask
+
+  // a register read against a value the run knows
+  task automatic expect_register(logic [7:0] addr, logic [31:0] wanted, string name);
+    logic [31:0] value;
+    reg_read(addr, value);
+    model.expect_true(value === wanted, cycle, $sformatf("%s reads %08x, %08x wanted", name, value, wanted));
+  endtask
+
+  // one abort of one ray's only request: an end-only update with tmax, a miss
+  task automatic abort_alone();
+    logic [ID_W-1:0] id;
+    logic [HIT_W-1:0] hit;
+    logic [TAG_W-1:0] tag;
+    sequence_start("abort_alone");
+    shader_auto = 0;
+    begin_ray(T_FAR, id);
+    end_updates_seen.delete(id);
+    hit = make_hit(id, 0, T_FAR - 32'h0010_0000);
+    send_candidate(0, hit);
+    wait_request(hit, tag);
+    respond(tag, KIND_ABORT);
+    expect_end_updates(id, 1, "abort alone");
+    model.expect_true(update_t.exists(id) && update_t[id] == T_FAR, cycle,
+                      "abort alone: the end-only update does not carry tmax");
+
+    // later candidates are culled, the closer one too
+    send_candidate(1, make_hit(id, 1, T_FAR - 32'h0100_0000));
+    send_candidate(2, make_hit(id, 0, T_FAR - 32'h0200_0000));
+    wait_cycles(30);
+    send_end(id);
+    shader_auto = 1;
+    sequence_done("abort_alone");
+    expect_register(REG_CNT_ABORT, 1, "CNT_ABORT");
+    expect_register(REG_CNT_CULL, 2, "CNT_CULL");
+    expect_register(REG_CNT_AHREQ, 1, "CNT_AHREQ");
+    expect_register(REG_CNT_PERR, 0, "CNT_PERR");
+    expect_register(REG_ERROR, 0, "ERROR");
+  endtask
+
+  // an abort after the ray's own commit: the end-only update carries the
+  // committed t, and the ray returns that hit
+  task automatic abort_after_commit();
+    logic [ID_W-1:0] id;
+    logic [HIT_W-1:0] opaque;
+    logic [HIT_W-1:0] hit;
+    logic [TAG_W-1:0] tag;
+    sequence_start("abort_after_commit");
+    shader_auto = 0;
+    for (int order = 0; order < 2; order++) begin
+      begin_ray(T_FAR, id);
+      end_updates_seen.delete(id);
+      opaque = make_hit(id, 1, T_FAR - 32'h0040_0000);
+      hit = make_hit(id, 0, T_FAR - 32'h0080_0000);
+
+      // the commit before the request, or while it is outstanding
+      if (order == 0) begin
+        send_candidate(0, opaque);
+        wait_port_empty(0);
+        wait_cycles(10);
+        send_candidate(1, hit);
+        wait_request(hit, tag);
+      end else begin
+        hit = make_hit(id, 0, T_FAR - 32'h0020_0000);
+        send_candidate(1, hit);
+        wait_request(hit, tag);
+        send_candidate(0, opaque);
+        wait_port_empty(0);
+        wait_cycles(10);
+      end
+      respond(tag, KIND_ABORT);
+      expect_end_updates(id, 1, "abort after a commit");
+      model.expect_true(update_t.exists(id) && update_t[id] == opaque[HIT_T_MSB:HIT_T_LSB], cycle,
+                        "abort after a commit: the end-only update does not carry the committed t");
+      send_end(id);
+      wait_cycles(30);
+    end
+    shader_auto = 1;
+    sequence_done("abort_after_commit");
+    expect_register(REG_CNT_ABORT, 2, "CNT_ABORT");
+    expect_register(REG_CNT_COMMIT, 2, "CNT_COMMIT");
+  endtask
+
+  // an abort while accepts of the same ray are outstanding: they resolve as
+  // before, and one that is still closer commits
+  task automatic abort_with_accepts();
+    logic [ID_W-1:0] id;
+    logic [HIT_W-1:0] hits [CAND_SLOTS];
+    logic [TAG_W-1:0] tags [CAND_SLOTS];
+    sequence_start("abort_with_accepts");
+    shader_auto = 0;
+    for (int pattern = 0; pattern < 4; pattern++) begin
+      begin_ray(T_FAR, id);
+      end_updates_seen.delete(id);
+      for (int k = 0; k < CAND_SLOTS; k++) begin
+        hits[k] = make_hit(id, 0, T_FAR - 32'h0010_0000 * (k + 1));
+        send_candidate(k, hits[k]);
+      end
+      for (int k = 0; k < CAND_SLOTS; k++) wait_request(hits[k], tags[k]);
+
+      // request number pattern is aborted; those before it are answered first,
+      // those after it in the cycles right after the abort
+      for (int k = 0; k < CAND_SLOTS; k++) begin
+        if (k != pattern && k < pattern) respond(tags[k], (k == 1) ? KIND_IGNORE : KIND_ACCEPT);
+      end
+      respond(tags[pattern], KIND_ABORT);
+      for (int k = 0; k < CAND_SLOTS; k++) begin
+        if (k > pattern) respond(tags[k], (k == 3 && pattern == 0) ? KIND_ACCEPT_END : KIND_ACCEPT);
+      end
+      send_candidate(0, make_hit(id, 1, 32'h3000_0000));
+      send_end(id);
+      expect_end_updates(id, (pattern == 0) ? 2 : 1, "abort with accepts");
+      wait_cycles(30);
+    end
+    shader_auto = 1;
+    sequence_done("abort_with_accepts");
+    expect_register(REG_CNT_ABORT, 4, "CNT_ABORT");
+    expect_register(REG_CNT_ACCEPT_END, 1, "CNT_ACCEPT_END");
+    expect_register(REG_CNT_PERR, 0, "CNT_PERR");
+  endtask
+
+  // kind 3 on a stale tag stays a protocol error, code 4
+  task automatic abort_stale();
+    logic [ID_W-1:0] id;
+    logic [HIT_W-1:0] hit;
+    logic [TAG_W-1:0] tag;
+    sequence_start("abort_stale");
+
+    // a tag that was never issued
+    respond(8'h85, KIND_ABORT);
+    wait_cycles(40);
+    expect_register(REG_ERROR, {1'b1, 3'b0, ERR_RSP_STALE, 16'b0, 8'h85}, "ERROR after a stale abort");
+    expect_register(REG_CNT_PERR, 1, "CNT_PERR");
+    expect_register(REG_CNT_ABORT, 0, "CNT_ABORT");
+
+    // a second abort on a tag already answered by an abort
+    reg_write(REG_ERROR, 0);
+    shader_auto = 0;
+    begin_ray(T_FAR, id);
+    hit = make_hit(id, 0, T_FAR - 32'h0010_0000);
+    send_candidate(0, hit);
+    wait_request(hit, tag);
+    respond(tag, KIND_ABORT);
+    wait_cycles(20);
+    respond(tag, KIND_ABORT);
+    send_end(id);
+    wait_cycles(40);
+    expect_register(REG_ERROR, {1'b1, 3'b0, ERR_RSP_STALE, 16'b0, tag}, "ERROR after a repeated abort");
+    shader_auto = 1;
+    sequence_done("abort_stale");
+    expect_register(REG_CNT_PERR, 2, "CNT_PERR");
+    expect_register(REG_CNT_ABORT, 1, "CNT_ABORT");
+  endtask
+
+  // the registers that the fix changes: ID, CNT_ABORT, CNT_PERR and ERROR
+  task automatic abort_registers();
+    logic [ID_W-1:0] ids [8];
+    logic [HIT_W-1:0] hit;
+    logic [TAG_W-1:0] tag;
+    sequence_start("abort_registers");
+    expect_register(REG_ID, {16'h4842, 8'h02, 8'(RAYS_PER_BANK)}, "ID");
+
+    // eight aborts and one candidate error: only the error is captured and counted
+    shader_auto = 0;
+    for (int r = 0; r < 8; r++) begin
+      begin_ray(T_FAR, ids[r]);
+      hit = make_hit(ids[r], 0, T_FAR - 32'h0010_0000);
+      send_candidate(r % PORTS, hit);
+      wait_request(hit, tag);
+      respond(tag, KIND_ABORT);
+      if (r == 5) send_candidate(2, make_hit(ids[r], 1, 32'hbf80_0000));
+    end
+    wait_cycles(40);
+    expect_register(REG_ERROR, {1'b1, 3'b0, ERR_CAND_T, 16'b0, ids[5]}, "ERROR with aborts around an error");
+    expect_register(REG_CNT_ABORT, 8, "CNT_ABORT");
+    expect_register(REG_CNT_PERR, 1, "CNT_PERR");
+    expect_register(REG_STATUS, 32'h1, "STATUS");
+    for (int r = 0; r < 8; r++) send_end(ids[r]);
+    shader_auto = 1;
+
+    // CNT_ABORT loads the written value and counts on from it
+    sequence_done("abort_registers");
+    reg_write(REG_CNT_ABORT, 32'hffff_fffe);
+    shader_auto = 0;
+    for (int r = 0; r < 3; r++) begin
+      begin_ray(T_FAR, ids[r]);
+      hit = make_hit(ids[r], 0, T_FAR - 32'h0010_0000);
+      send_candidate(r, hit);
+      wait_request(hit, tag);
+      respond(tag, KIND_ABORT);
+      send_end(ids[r]);
+    end
+    shader_auto = 1;
+    settle_and_check(5000);
+    expect_register(REG_CNT_ABORT, 32'h0000_0001, "CNT_ABORT after it wraps");
+  endtask
+
+  task automatic test_abort();
+    reset_all();
+    traffic_mode = MODE_IDLE;
+    reg_traffic_quiet = 1;
+    abort_alone();
+    abort_after_commit();
+    abort_with_accepts();
+    abort_stale();
+    abort_registers();
+
+    // aborts in random any-hit traffic, stale responses of every kind beside them
+    traversal_defaults();
+    shader_defaults();
+    knob_opaque_percent = 30;
+    knob_max_rays = 80;
+    knob_rsp_latency_min = 0;
+    knob_rsp_latency_max = 120;
+    knob_kind_weight[0] = 20;
+    knob_kind_weight[1] = 30;
+    knob_kind_weight[2] = 10;
+    knob_kind_weight[3] = 40;
+    knob_stale_percent = 3;
+    run_random(3000);
+    settle_and_check(30000);
+  endtask
+
+  // opaque candidates of other rays of one bank on every port, so the bank
+  // commits one every cycle
+  bit stream_on;
+
+  task automatic commit_stream(logic [ID_W-1:0] rays [$]);
+    logic [31:0] next_t [$];
+    int pick = 0;
+    foreach (rays[r]) next_t.push_back(T_FAR - 32'h0001_0000);
+    while (stream_on) begin
+      for (int p = 0; p < PORTS; p++) begin
+        if (cand_queue[p].size() < 2) begin
+          send_candidate(p, make_hit(rays[pick], 1, next_t[pick]));
+          next_t[pick] = next_t[pick] - 32'h0000_0100;
+          pick = (pick + 1) % rays.size();
+        end
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  // MR-1: aborts of some rays of bank 0 among sustained commits of its other
+  // rays. Every slot holds a ray, so the aborted slots are the only ones that can
+  // be offered again. Each abort must send exactly one update with end = 1
+  // before its ID is offered again, and none after
+  task automatic abort_among_commits();
+    logic [ID_W-1:0] id;
+    logic [ID_W-1:0] all_ids [$];
+    logic [ID_W-1:0] stream_ids [$];
+    logic [ID_W-1:0] abort_ids [$];
+    logic [HIT_W-1:0] hit;
+    logic [HIT_W-1:0] second;
+    logic [TAG_W-1:0] tag;
+    logic [TAG_W-1:0] second_tag;
+    longint commits_before;
+    sequence_start("abort_among_commits");
+    shader_auto = 0;
+    for (int r = 0; r < BANKS * RAYS_PER_BANK; r++) begin
+      begin_ray(T_FAR, id);
+      all_ids.push_back(id);
+      if (id[ID_BANK_MSB:ID_BANK_LSB] == 0) begin
+        if (id[2:0] == 3'd3) abort_ids.push_back(id);
+        else stream_ids.push_back(id);
+      end
+    end
+
+    stream_on = 1;
+    fork
+      commit_stream(stream_ids);
+    join_none
+    wait_cycles(40);
+
+    // round 0: abort alone; 1: after a commit of the ray; 2: with an accept of
+    // the ray outstanding, answered after the abort
+    for (int round = 0; round < 6; round++) begin
+      commits_before = model.counts[CNT_COMMIT];
+      foreach (abort_ids[a]) begin
+        id = abort_ids[a];
+        end_updates_seen.delete(id);
+        if (round % 3 == 1) send_candidate(a % PORTS, make_hit(id, 1, T_FAR - 32'h0100_0000));
+        hit = make_hit(id, 0, T_FAR - 32'h0200_0000);
+        send_candidate((a + 1) % PORTS, hit);
+        wait_request(hit, tag);
+        if (round % 3 == 2) begin
+          second = make_hit(id, 0, T_FAR - 32'h0300_0000);
+          send_candidate((a + 2) % PORTS, second);
+          wait_request(second, second_tag);
+        end
+        model.expect_true(end_updates_of(id) == 0, cycle,
+                          $sformatf("round %0d: ID %02x sent an update with end = 1 before its abort", round, id));
+        wait_cycles(a % 4);
+        respond(tag, KIND_ABORT);
+        if (round % 3 == 2) begin
+          wait_cycles(a % 3);
+          respond(second_tag, KIND_ACCEPT);
+        end
+      end
+      foreach (abort_ids[a]) begin
+        expect_end_updates(abort_ids[a], 1, $sformatf("round %0d", round));
+        send_end(abort_ids[a]);
+      end
+      model.expect_true(model.counts[CNT_COMMIT] - commits_before > 100, cycle,
+                        $sformatf("round %0d: only %0d commits beside the aborts", round,
+                                  model.counts[CNT_COMMIT] - commits_before));
+      begin_each(abort_ids, $sformatf("round %0d, the aborted slots", round));
+    end
+
+    stream_on = 0;
+    wait_cycles(10);
+    foreach (all_ids[r]) send_end(all_ids[r]);
+    shader_auto = 1;
+    sequence_done("abort_among_commits");
+  endtask
+
+  // a reset while aborts are in flight: from the cycle the unit takes one to
+  // the cycle its end-only update leaves
+  task automatic aborts_in_flight(int which, int offset);
+    longint start = cycle;
+    last_abort_cycle = -1;
+    while (last_abort_cycle < 0 && cycle - start < 3000) @(posedge clk);
+    model.expect_true(last_abort_cycle >= 0, cycle, "no abort taken in the traffic before a reset");
+    while (cycle < last_abort_cycle + offset) @(posedge clk);
+    case (which)
+      0: pulse_rst(reset_min_cycles());
+      1: pulse_reg_rst(4);
+      default: begin
+        fork
+          pulse_rst(reset_min_cycles());
+          pulse_reg_rst(4);
+        join
+      end
+    endcase
+  endtask
+
+  task automatic test_abort_traffic();
+    reset_all();
+    traffic_mode = MODE_IDLE;
+    reg_traffic_quiet = 1;
+    abort_among_commits();
+
+    // each reset, and both, in mid-traffic with aborts in flight
+    traversal_defaults();
+    shader_defaults();
+    knob_opaque_percent = 40;
+    knob_max_rays = 60;
+    knob_rsp_latency_min = 0;
+    knob_rsp_latency_max = 40;
+    knob_kind_weight[3] = 40;
+    for (int which = 0; which < 3; which++) begin
+      for (int offset = 0; offset < 8; offset += (which == 1) ? 4 : 1) begin
+        fork
+          run_random(rng.range(300, 600));
+          aborts_in_flight(which, offset);
+        join
+      end
+      run_random(300);
+      settle_and_check(30000);
+    end
+  endtask
--- a/tb/tb_register.svh
+++ b/tb/tb_register.svh
@@ -124,7 +124,7 @@
         model.expect_true(value === expected, cycle, $sformatf("CTRL reads %08x, expected %08x", value, expected));
       end
       REG_ID: begin
-        expected = {16'h4842, 8'h01, 8'(RAYS_PER_BANK)};
+        expected = {16'h4842, 8'h02, 8'(RAYS_PER_BANK)};
         model.expect_true(value === expected, cycle, $sformatf("ID reads %08x, expected %08x", value, expected));
       end
       REG_ERROR: model.check_error_register(value, first_cycle, last_cycle, cycle);
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -286,15 +286,16 @@
         respond(tag, KIND_ACCEPT);
         expected = {1'b1, 3'b0, 4'd4, 16'b0, tag};
       end
+      // code 5 is retired: kind 3 on a valid tag is an abort, which captures nothing
       default: begin
         shader_auto = 0;
         begin_ray(T_FAR, id);
         hit = make_hit(id, 0, 32'h3f80_0000);
         send_candidate(0, hit);
         wait_request(hit, tag);
-        respond(tag, KIND_ERROR);
+        respond(tag, KIND_ABORT);
         send_end(id);
-        expected = {1'b1, 3'b0, 4'd5, 16'b0, tag};
+        expected = 0;
         shader_auto = 1;
       end
     endcase
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -243,6 +243,8 @@
       "registers": test_registers();
       "resets": test_resets();
       "directed": test_directed();
+      "abort": test_abort();
+      "abort_traffic": test_abort_traffic();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
--- a/tests/unit/anyhit/anyhit_tb.sv
+++ b/tests/unit/anyhit/anyhit_tb.sv
@@ -343,7 +343,7 @@
           send.bank = entries[index].bank;
           send.slot = entries[index].slot;
           send.cslot = entries[index].cslot;
-          send.kind = (kind == KIND_ERROR) ? KIND_IGNORE : kind;
+          send.kind = kind;
           send.t = entries[index].t;
           expected_sends.push_back(send);
         end else begin
--- a/tests/unit/bank/bank_tb.sv
+++ b/tests/unit/bank/bank_tb.sv
@@ -463,6 +463,20 @@
     expect_return(6'd10, committed(rec_b), "return keeps the opaque hit");
     expect_free(6'd10);
 
+    // an abort ends the search with an end-only update, commits nothing although
+    // closer, and a later candidate of the ray is culled
+    begin_ray(6'd18, F_100);
+    rec_a = record(1'b0, F_20, 1801);
+    candidate(6'd18, rec_a);
+    expect_request(6'd18, rec_a, cslot_a);
+    respond(6'd18, cslot_a, KIND_ABORT, F_20);
+    expect_update(6'd18, F_100, 1'b1, "abort sends its end alone with tmax");
+    candidate(6'd18, record(1'b1, F_5, 1802));
+    expect_no_update("candidate after the abort");
+    end_ray(6'd18);
+    expect_return(6'd18, '0, "abort returns a miss");
+    expect_free(6'd18);
+
     // an end alone waits for a cycle without a commit
     begin_ray(6'd11, F_100);
     begin_ray(6'd13, F_100);
--- a/tests/unit/top/top_smoke_tb.sv
+++ b/tests/unit/top/top_smoke_tb.sv
@@ -375,7 +375,7 @@
   task automatic test_registers();
     logic [31:0] word;
     reg_read(REG_ID, word);
-    check(word == {16'h4842, 8'h01, 8'(RAYS_PER_BANK)}, $sformatf("ID %08h", word));
+    check(word == {16'h4842, 8'h02, 8'(RAYS_PER_BANK)}, $sformatf("ID %08h", word));
     reg_read(REG_CNT_CAND, word);
     check(word == 32'(cand_transfers), $sformatf("CNT_CAND %0d against %0d", word, cand_transfers));
     reg_write(REG_CNT_RET, 32'h1234_5678);
@@ -463,7 +463,7 @@
       rp_req = 1'b0;
       reg_cycles(6);
       reg_read(REG_ID, word);
-      check(word == {16'h4842, 8'h01, 8'(RAYS_PER_BANK)}, $sformatf("reg_rst_n at %0d: ID after reset %08h", at, word));
+      check(word == {16'h4842, 8'h02, 8'(RAYS_PER_BANK)}, $sformatf("reg_rst_n at %0d: ID after reset %08h", at, word));
     end
     reg_rst_n = 1'b0;
     reg_cycles(4);
@@ -475,7 +475,7 @@
     rp_req = 1'b0;
     reg_cycles(1);
     reg_read(REG_ID, word);
-    check(word == {16'h4842, 8'h01, 8'(RAYS_PER_BANK)}, $sformatf("access just after reg_rst_n %08h", word));
+    check(word == {16'h4842, 8'h02, 8'(RAYS_PER_BANK)}, $sformatf("access just after reg_rst_n %08h", word));
   endtask
 
   initial begin
