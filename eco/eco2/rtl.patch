--- a/rtl/prf_free_pool.sv
+++ b/rtl/prf_free_pool.sv
@@ -173,6 +173,24 @@
   // below the cap
   logic [1:0][3:0]        room;
 
+  // Cap floor: below_floor[t][n] when the occupancy plus n grants is below
+  // CAP_FLOOR, so that the slot skips the cap compare. It compares the
+  // occupancy register with constants early in the cycle, and room_open
+  // joins it to the registered room ahead of the slot's choice, which adds
+  // one gate to the grant condition in the allocation loop.
+  localparam int CAP_FLOOR = 40;
+  logic [1:0][3:0]        below_floor;
+  logic [1:0][3:0]        room_open;
+
+  always_comb begin
+    for (int t = 0; t < 2; t++) begin
+      for (int n = 0; n < 4; n++) begin
+        below_floor[t][n] = occupancy[t] < 9'(CAP_FLOOR - n);
+        room_open[t][n] = room[t][n] | below_floor[t][n];
+      end
+    end
+  end
+
   // Slot state from registers alone. A slot is started once its thread has
   // no pending refusal or a retry of that thread has been seen. The count of
   // earlier started slots of the thread stands in for the count of earlier
@@ -191,7 +209,7 @@
       slot_live[i] = req_valid[i] & ~busy[req_thread[i]] & ~flush[req_thread[i]];
       started[req_thread[i]] = started[req_thread[i]] | (slot_live[i] & req_retry[i]);
       slot_count[i] = started_count[req_thread[i]];
-      slot_eligible[i] = slot_live[i] & started[req_thread[i]] & room[req_thread[i]][slot_count[i][1:0]];
+      slot_eligible[i] = slot_live[i] & started[req_thread[i]] & room_open[req_thread[i]][slot_count[i][1:0]];
       started_count[req_thread[i]] = started_count[req_thread[i]] + 3'(slot_live[i] & started[req_thread[i]]);
     end
   end
