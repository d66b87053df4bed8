--- a/tb/prf_tb.sv
+++ b/tb/prf_tb.sv
@@ -1235,7 +1235,10 @@
       per_bank[b] = 0;
     end
     replay = '0;
-    for (int p = 0; p < count_8; p++) begin
+    read_order(k);
+    for (int position = 0; position < count_8; position++) begin
+      int p;
+      p = arb_order[position];
       won_valid[p] = 1'b0;
       if (in.rd_valid[p]) begin
         int tag;
@@ -1254,6 +1257,7 @@
     if (check_replay && replay_obs !== replay) begin
       fail($sformatf("read port cycle %0d: iss_replay %b, expected %b", k, replay_obs, replay));
     end
+    loss_step(k, in.rd_valid, replay);
   endtask
 
   // Expected operands of the reads of port cycle n, in cycle n+4
@@ -3574,6 +3578,253 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Read arbitration with loss counts
+
+  // Loss count of each read port in the model, and the losses in a row
+  // that the block gave each port while it sent a read in every cycle
+  int loss_count [8];
+  int loss_run [8];
+  int loss_longest [8];
+  bit loss_reported [8];
+  int arb_order [8];
+  logic [7:0] served_hist [HIST];
+
+  // Failures of these checks are printed beyond the error limit, so that a
+  // run with many model mismatches still shows them
+  function automatic void fail_always(string text);
+    error_count++;
+    $error("cycle %0d: %s", cyc, text);
+  endfunction
+
+  function automatic int loss_bound(int port);
+    return (port >= 2 && port <= 5) ? 5 : 3;
+  endfunction
+
+  // Order in which every bank serves the ports in port cycle k: the higher
+  // count first, equal counts in port order, and ports at count 2 in reverse
+  // port order in every other cycle, starting with port order in the first
+  // port cycle after reset
+  task automatic read_order(int k);
+    int position;
+    bit reverse;
+    if (k == core_exit) begin
+      for (int p = 0; p < count_8; p++) begin
+        loss_count[p] = 0;
+        loss_run[p] = 0;
+      end
+    end
+    reverse = ((k - core_exit) % 2) == 1;
+    position = 0;
+    for (int count = 2; count >= 0; count--) begin
+      for (int i = 0; i < count_8; i++) begin
+        int p;
+        p = (count == 2 && reverse) ? 7 - i : i;
+        if (loss_count[p] == count) begin
+          arb_order[position] = p;
+          position++;
+        end
+      end
+    end
+  endtask
+
+  // Count update from the model's replays, and the losses in a row from
+  // the block's. An idle port keeps its count and ends its run.
+  task automatic loss_step(int k, logic [7:0] valid, logic [7:0] replay);
+    for (int p = 0; p < count_8; p++) begin
+      if (!valid[p]) begin
+        loss_run[p] = 0;
+        continue;
+      end
+      if (!replay[p]) begin
+        loss_count[p] = 0;
+      end else if (loss_count[p] < 2) begin
+        loss_count[p]++;
+      end
+      if (replay_obs[p] === 1'b1) begin
+        loss_run[p]++;
+      end else begin
+        loss_run[p] = 0;
+      end
+      if (loss_run[p] > loss_longest[p]) begin
+        loss_longest[p] = loss_run[p];
+      end
+      if (loss_run[p] > loss_bound(p) && !loss_reported[p]) begin
+        loss_reported[p] = 1'b1;
+        fail_always($sformatf("read port %0d lost %0d times in a row, more than %0d", p, loss_run[p], loss_bound(p)));
+      end
+    end
+    served_hist[k % HIST] = valid & ~replay_obs;
+  endtask
+
+  // Read generator: a port keeps sending its read in every cycle until it
+  // sees that one of the sendings was served, then sends a new one or
+  // stays idle for a cycle
+  int read_now [8];
+  int read_start [8];
+  int read_idle_percent;
+  int read_banks [$];
+
+  function automatic int read_tag_for(int bank);
+    for (int i = 0; i < count_4; i++) begin
+      if (recent_tag.size() > 0) begin
+        int tag;
+        tag = recent_tag[$urandom_range(recent_tag.size() - 1)];
+        if (tag % 4 == bank) begin
+          return tag;
+        end
+      end
+    end
+    return $urandom_range(63) * 4 + bank;
+  endfunction
+
+  task automatic read_ports_clear();
+    for (int p = 0; p < count_8; p++) begin
+      read_now[p] = -1;
+    end
+  endtask
+
+  task automatic read_ports_drive();
+    int seen;
+    seen = cyc - 1;
+    drive_set_rd = 1'b1;
+    for (int p = 0; p < count_8; p++) begin
+      if (read_now[p] >= 0 && seen >= read_start[p] && served_hist[seen % HIST][p] === 1'b1) begin
+        read_now[p] = -1;
+      end
+      if (read_now[p] < 0 && $urandom_range(99) >= read_idle_percent) begin
+        read_now[p] = read_tag_for(read_banks[$urandom_range(read_banks.size() - 1)]);
+        read_start[p] = cyc + 1;
+      end
+      if (read_now[p] >= 0) begin
+        drive.rd_valid[p] = 1'b1;
+        drive.rd_tag[8 * p +: 8] = 8'(read_now[p]);
+      end
+    end
+  endtask
+
+  task automatic read_ports_run(int count);
+    for (int i = 0; i < count; i++) begin
+      read_ports_drive();
+      tick();
+    end
+  endtask
+
+  task automatic one_bank_reads(int bank);
+    drive_set_rd = 1'b1;
+    for (int p = 0; p < count_8; p++) begin
+      drive.rd_valid[p] = 1'b1;
+      drive.rd_tag[8 * p +: 8] = 8'(read_tag_for(bank));
+    end
+  endtask
+
+  // Core reset of the given length with eight reads on one bank in every
+  // cycle. Counts start at 0 and the toggle at 0, so the first four port
+  // cycles serve ports 0 and 1, 2 and 3, then 4 and 5 (count 2 in port
+  // order), then 7 and 6 (count 2 reversed).
+  task automatic toggle_after_reset(int length);
+    int bank;
+    logic [7:0] expected [4];
+    expected[0] = 8'b0000_0011;
+    expected[1] = 8'b0000_1100;
+    expected[2] = 8'b0011_0000;
+    expected[3] = 8'b1100_0000;
+    bank = $urandom_range(3);
+    core_reset_assert();
+    for (int i = 0; i < length; i++) begin
+      one_bank_reads(bank);
+      tick();
+    end
+    core_reset_release();
+    while (core_chaos || cyc <= core_exit + 5) begin
+      one_bank_reads(bank);
+      tick();
+    end
+    for (int i = 0; i < count_4; i++) begin
+      if (served_hist[(core_exit + i) % HIST] !== expected[i]) begin
+        fail_always($sformatf("reset of %0d cycles: port cycle %0d after reset served ports %b, expected %b", length, i,
+                              served_hist[(core_exit + i) % HIST], expected[i]));
+      end
+    end
+    wait_core_ready();
+  endtask
+
+  task automatic test_eco1();
+    traffic_on();
+    gen_rd = 0;
+    prob_flush = 1;
+    read_ports_clear();
+    for (int p = 0; p < count_8; p++) begin
+      loss_longest[p] = 0;
+    end
+    run_cycles(40);
+
+    // Toggle and counts after resets of both parities, from contention
+    read_idle_percent = 0;
+    read_banks.delete();
+    read_banks.push_back(0);
+    read_ports_run(30);
+    toggle_after_reset(RST_MIN_CYCLES);
+    read_banks.delete();
+    read_banks.push_back(2);
+    read_ports_run(31);
+    toggle_after_reset(RST_MIN_CYCLES + 1);
+    read_ports_run(20);
+    toggle_after_reset(RST_MIN_CYCLES + 4);
+    read_ports_clear();
+
+    // Eight ports on one bank, every port valid in every cycle
+    for (int phase = 0; phase < count_4; phase++) begin
+      read_banks.delete();
+      read_banks.push_back(phase);
+      read_ports_run(400);
+    end
+
+    // One bank, random valid patterns
+    for (int phase = 0; phase < count_16; phase++) begin
+      read_banks.delete();
+      read_banks.push_back($urandom_range(3));
+      read_idle_percent = (phase % 4) * 25 + $urandom_range(20);
+      read_ports_run(150);
+    end
+
+    // Random valid patterns over random sets of banks
+    for (int phase = 0; phase < count_16; phase++) begin
+      int size;
+      size = 1 + $urandom_range(3);
+      read_banks.delete();
+      for (int i = 0; i < size; i++) begin
+        read_banks.push_back($urandom_range(3));
+      end
+      read_idle_percent = $urandom_range(60);
+      read_ports_run(150);
+    end
+
+    // A reset in the middle of that traffic
+    toggle_after_reset(RST_MIN_CYCLES);
+    read_ports_clear();
+    read_banks.delete();
+    read_banks.push_back(1);
+    read_banks.push_back(1);
+    read_banks.push_back(3);
+    read_idle_percent = 10;
+    read_ports_run(300);
+
+    $display("read ports' longest losses in a row: %0d %0d %0d %0d %0d %0d %0d %0d", loss_longest[0], loss_longest[1],
+             loss_longest[2], loss_longest[3], loss_longest[4], loss_longest[5], loss_longest[6], loss_longest[7]);
+    // The traffic must reach the worst case of every port
+    for (int p = 0; p < count_8; p++) begin
+      if (loss_longest[p] != loss_bound(p)) begin
+        fail($sformatf("bench: read port %0d lost at most %0d times in a row, not the %0d of its worst case", p, loss_longest[p],
+                       loss_bound(p)));
+      end
+    end
+    gen_ren = 0;
+    gen_wb = 0;
+    read_ports_clear();
+    run_cycles(20);
+  endtask
+
+  // ---------------------------------------------------------------------
   // Main
 
   initial begin
@@ -3703,6 +3954,7 @@
       "reset_core": test_reset(0);
       "reset_axi": test_reset(1);
       "reset_both": test_reset(2);
+      "eco1": test_eco1();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_axi_idle();
