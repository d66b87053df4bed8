--- a/tb/prf_tb.sv
+++ b/tb/prf_tb.sv
@@ -770,7 +770,7 @@
         continue;
       end
       state.pending[t] = 1'b0;
-      if (occupancy[t] + grants_before[t] >= cap[t]) begin
+      if (occupancy[t] + grants_before[t] >= cap[t] && !under_floor(occupancy[t] + grants_before[t])) begin
         result.answer.gnt_refused[i] = 1'b1;
         state.pending[t] = 1'b1;
         continue;
@@ -3574,6 +3574,303 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Cap floor
+
+  localparam int CAP_FLOOR = 40;
+
+  // Failures of these checks are printed beyond the error limit, so that a
+  // run with many model mismatches still shows them
+  function automatic void fail_always(string text);
+    error_count++;
+    $error("cycle %0d: %s", cyc, text);
+  endfunction
+
+  // A slot skips the cap compare while its thread's occupancy plus the
+  // earlier grants of the cycle is below the floor
+  function automatic bit under_floor(int held);
+    return held < CAP_FLOOR;
+  endfunction
+
+  // One port cycle of requests, then the cycle that answers it
+  task automatic request_group(logic [3:0] valid, logic [3:0] thread, logic [3:0] retry);
+    drive_set_ren = 1'b1;
+    drive.req_valid = valid;
+    drive.req_thread = thread;
+    drive.req_retry = retry;
+    tick();
+    tick();
+  endtask
+
+  task automatic expect_answer(string what, logic [3:0] valid, logic [3:0] refused);
+    if (ren_obs.gnt_valid !== valid || ren_obs.gnt_refused !== refused) begin
+      fail_always($sformatf("cap floor: %s: grants %b refusals %b, expected %b and %b", what, ren_obs.gnt_valid,
+                            ren_obs.gnt_refused, valid, refused));
+    end
+  endtask
+
+  // Occupancy as the block reports it over AXI4-Lite
+  task automatic expect_occupancy(int t, int value, string what);
+    wait_axi_idle();
+    axi_read(t == 0 ? ADDR_OCC0 : ADDR_OCC1);
+    wait_axi_idle();
+    if (last_read_data !== 32'(value)) begin
+      fail_always($sformatf("cap floor: thread %0d holds %0d registers %s, expected %0d", t, last_read_data, what, value));
+    end
+  endtask
+
+  // Four requests of thread t a cycle until it holds target registers or is
+  // refused
+  task automatic fill_to(int t, int target);
+    int guard;
+    guard = 0;
+    while (popcount256(model.alloc[t]) < target && guard < 80 && !core_chaos) begin
+      int need;
+      logic [3:0] valid;
+      need = target - popcount256(model.alloc[t]);
+      valid = (need >= 4) ? 4'hF : 4'((1 << need) - 1);
+      request_group(valid, t ? valid : 4'h0, model.pending[t] ? 4'h1 : 4'h0);
+      if (ren_obs.gnt_refused[0]) begin
+        break;
+      end
+      guard++;
+    end
+  endtask
+
+  // Releases of n registers of thread t
+  task automatic release_some(int t, int n);
+    int count;
+    count = 0;
+    for (int tag = 0; tag < count_256 && count < n; tag++) begin
+      if (model.alloc[t][tag]) begin
+        drive_set_ren = 1'b1;
+        drive.rel_valid[count % 4] = 1'b1;
+        drive.rel_thread[count % 4] = 1'(t);
+        drive.rel_tag[8 * (count % 4) +: 8] = 8'(tag);
+        count++;
+        if (count % 4 == 0) begin
+          tick();
+        end
+      end
+    end
+    tick();
+    tick();
+  endtask
+
+  task automatic create_checkpoint(int t);
+    drive_set_ren = 1'b1;
+    drive.ckpt_valid = 1'b1;
+    drive.ckpt_thread = 1'(t);
+    drive.ckpt_slot = 3'd0;
+    drive.ckpt_id = model.started[t] ? model.youngest[t] + 1'b1 : 6'd0;
+    tick();
+    tick();
+  endtask
+
+  task automatic flush_to(int t, int id);
+    drive_set_ren = 1'b1;
+    drive.flush_valid[t] = 1'b1;
+    drive.flush_id[6 * t +: 6] = 6'(id);
+    tick();
+    tick();
+    while (busy_obs[t] !== 1'b0 && !core_chaos) begin
+      tick();
+    end
+    tick();
+  endtask
+
+  task automatic free_checkpoints(int t);
+    while (model.live[t] != 0 && !core_chaos) begin
+      drive_set_ren = 1'b1;
+      drive.ckpt_free[t] = 1'b1;
+      tick();
+      tick();
+    end
+  endtask
+
+  // Two requests of thread 0 in every cycle, retried after a refusal, with
+  // releases, while the cap logic moves its cap
+  task automatic churn(int count, logic [1:0] miss, int release_percent);
+    for (int i = 0; i < count; i++) begin
+      drive_set_ren = 1'b1;
+      drive.miss = miss;
+      drive.req_valid[1:0] = 2'b11;
+      drive.req_thread[1:0] = 2'b00;
+      drive.req_retry[0] = model.pending[0];
+      if ($urandom_range(99) < release_percent) begin
+        int tag;
+        tag = pick_held(0);
+        if (tag >= 0) begin
+          drive.rel_valid[2] = 1'b1;
+          drive.rel_thread[2] = 1'b0;
+          drive.rel_tag[23:16] = 8'(tag);
+        end
+      end
+      tick();
+    end
+  endtask
+
+  task automatic test_eco2();
+    int older;
+    int newer;
+    gen_ren = 0;
+    gen_rd = 1;
+    gen_wb = 1;
+    gen_miss = 0;
+    run_cycles(10);
+
+    // Under the floor, earlier grants of the cycle counted: 38 held, then
+    // slots of threads 0, 1, 0 and 0 give grants to 39 and 40 and refuse
+    // the fourth slot
+    set_cap(0, 10);
+    fill_to(0, 36);
+    request_group(4'b0011, 4'b0000, 4'b0000);
+    expect_answer("two requests at 36 under cap 10", 4'b0011, 4'b0000);
+    request_group(4'b1111, 4'b0010, 4'b0000);
+    expect_answer("requests at 38 under cap 10", 4'b0111, 4'b1000);
+    expect_occupancy(0, 40, "under cap 10");
+
+    // At exactly 40: refused under a lower cap and at its cap, granted
+    // above it
+    request_group(4'b0001, 4'b0000, 4'b0001);
+    expect_answer("retry at 40 under cap 10", 4'b0000, 4'b0001);
+    set_cap(0, 40);
+    request_group(4'b0001, 4'b0000, 4'b0001);
+    expect_answer("retry at 40 under cap 40", 4'b0000, 4'b0001);
+    set_cap(0, 41);
+    request_group(4'b0011, 4'b0000, 4'b0001);
+    expect_answer("retry and request at 40 under cap 41", 4'b0001, 4'b0010);
+    expect_occupancy(0, 41, "under cap 41");
+
+    // 39 at cap 39 takes one more, and cap 0 still gives 40
+    release_some(0, 2);
+    set_cap(0, 39);
+    request_group(4'b0011, 4'b0000, 4'b0001);
+    expect_answer("retry and request at 39 under cap 39", 4'b0001, 4'b0010);
+    release_all();
+    set_cap(0, 0);
+    fill_to(0, 44);
+    expect_occupancy(0, 40, "under cap 0");
+
+    // Refusal for lack of a free bank stays sticky under the floor: thread
+    // 1 holds every register but two in one bank and one in another
+    release_all();
+    set_cap(1, 256);
+    fill_to(1, 256);
+    if (popcount256(model.alloc[1]) == 256) begin
+      int freed;
+      freed = 0;
+      drive_set_ren = 1'b1;
+      for (int row = 0; row < 2; row++) begin
+        drive.rel_valid[row] = 1'b1;
+        drive.rel_thread[row] = 1'b1;
+        drive.rel_tag[8 * row +: 8] = 8'(4 * (10 + row));
+      end
+      drive.rel_valid[2] = 1'b1;
+      drive.rel_thread[2] = 1'b1;
+      drive.rel_tag[23:16] = 8'(4 * 20 + 1);
+      tick();
+      tick();
+      request_group(4'b1111, 4'b0000, model.pending[0] ? 4'b0001 : 4'b0000);
+      expect_answer("four requests with two banks free", 4'b0011, 4'b1100);
+      request_group(4'b0001, 4'b0000, 4'b0000);
+      expect_answer("request after a refusal for lack of a bank", 4'b0000, 4'b0001);
+      request_group(4'b0001, 4'b0000, 4'b0001);
+      expect_answer("retry with one register free", 4'b0001, 4'b0000);
+      request_group(4'b0001, 4'b0000, 4'b0000);
+      expect_answer("request with no register free", 4'b0000, 4'b0001);
+      release_some(1, 4);
+      request_group(4'b0001, 4'b0000, 4'b0000);
+      expect_answer("request after releases, no retry", 4'b0000, 4'b0001);
+      request_group(4'b0001, 4'b0000, 4'b0001);
+      expect_answer("retry after releases", 4'b0001, 4'b0000);
+    end else begin
+      fail("bench: thread 1 did not take the whole pool");
+    end
+    release_all();
+    set_cap(1, 128);
+
+    // Cap moves at interval ends: thread 0 stalled takes its cap from 56
+    // down to 8, so its occupancy falls to the floor, then thread 1
+    // stalled gives it back
+    set_cap(0, 56);
+    fill_to(0, 56);
+    axi_write(ADDR_CAP_MIN, 32'd8);
+    axi_write(ADDR_CAP_MAX, 32'd248);
+    axi_write(ADDR_CAP_STEP, 32'd8);
+    axi_write(ADDR_STALL_THRESH, 32'd4);
+    wait_axi_idle();
+    axi_write(ADDR_INTERVAL, 32'd16);
+    wait_axi_idle();
+    churn(200, 2'b01, 40);
+    churn(6, 2'b00, 40);
+    axi_write(ADDR_INTERVAL, 32'd0);
+    wait_axi_idle();
+    churn(8, 2'b00, 0);
+    expect_occupancy(0, 40, "after the cap moved to 8");
+    axi_write(ADDR_INTERVAL, 32'd16);
+    wait_axi_idle();
+    churn(120, 2'b10, 40);
+    axi_write(ADDR_INTERVAL, 32'd0);
+    wait_axi_idle();
+    churn(8, 2'b00, 0);
+    axi_read(ADDR_CAP0);
+    wait_axi_idle();
+    begin
+      int cap_now;
+      cap_now = int'(last_read_data);
+      if (cap_now <= CAP_FLOOR) begin
+        fail($sformatf("bench: cap 0 rose only to %0d", cap_now));
+      end
+      expect_occupancy(0, cap_now, "after the cap moved back");
+    end
+
+    // Flush restores across the floor: checkpoint at 24, then 48, under
+    // cap 20
+    release_all();
+    set_cap(0, 60);
+    if (model.pending[0]) begin
+      request_group(4'b0001, 4'b0000, 4'b0001);
+    end
+    fill_to(0, 24);
+    create_checkpoint(0);
+    older = int'(model.youngest[0]);
+    fill_to(0, 48);
+    create_checkpoint(0);
+    newer = int'(model.youngest[0]);
+    fill_to(0, 60);
+    set_cap(0, 20);
+    request_group(4'b0001, 4'b0000, 4'b0000);
+    expect_answer("request at 60 under cap 20", 4'b0000, 4'b0001);
+    flush_to(0, newer);
+    expect_occupancy(0, 48, "after the flush to the checkpoint at 48");
+    request_group(4'b0001, 4'b0000, 4'b0000);
+    expect_answer("request at 48 under cap 20 after a flush", 4'b0000, 4'b0001);
+    flush_to(0, older);
+    expect_occupancy(0, 24, "after the flush to the checkpoint at 24");
+    fill_to(0, 44);
+    expect_occupancy(0, 40, "after the flush, under cap 20");
+    set_cap(0, 44);
+    request_group(4'b1111, 4'b0000, 4'b0001);
+    expect_answer("four requests at 40 under cap 44", 4'b1111, 4'b0000);
+    flush_to(0, older);
+    expect_occupancy(0, 24, "after a second flush");
+    free_checkpoints(0);
+    release_all();
+    set_cap(0, 128);
+
+    // Random rename traffic with low caps around the floor
+    traffic_on();
+    set_cap(0, 30);
+    set_cap(1, 44);
+    run_cycles(400);
+    set_cap(0, 128);
+    set_cap(1, 128);
+    gen_ren = 0;
+    gen_wb = 0;
+    run_cycles(20);
+  endtask
+
+  // ---------------------------------------------------------------------
   // Main
 
   initial begin
@@ -3703,6 +4000,7 @@
       "reset_core": test_reset(0);
       "reset_axi": test_reset(1);
       "reset_both": test_reset(2);
+      "eco2": test_eco2();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_axi_idle();
