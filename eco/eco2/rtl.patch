--- a/rtl/prf_free_pool.sv
+++ b/rtl/prf_free_pool.sv
@@ -169,9 +169,13 @@
     end
   end
 
+  // Occupancy below which a thread allocates whatever its cap
+  localparam int CAP_FLOOR = 40;
+
   // Cap room, registered: room[t][n] when the occupancy plus n grants is
-  // below the cap
+  // below the cap, and below_floor[t][n] when it is below CAP_FLOOR
   logic [1:0][3:0]        room;
+  logic [1:0][3:0]        below_floor;
 
   // Slot state from registers alone. A slot is started once its thread has
   // no pending refusal or a retry of that thread has been seen. The count of
@@ -179,6 +183,7 @@
   // grants: they differ only when an earlier slot was refused, and then this
   // slot is refused whatever the cap says.
   logic [3:0]             slot_live;
+  logic [3:0]             slot_room;
   logic [3:0]             slot_eligible;
   logic [1:0]             started;
   logic [1:0][2:0]        started_count;
@@ -191,7 +196,8 @@
       slot_live[i] = req_valid[i] & ~busy[req_thread[i]] & ~flush[req_thread[i]];
       started[req_thread[i]] = started[req_thread[i]] | (slot_live[i] & req_retry[i]);
       slot_count[i] = started_count[req_thread[i]];
-      slot_eligible[i] = slot_live[i] & started[req_thread[i]] & room[req_thread[i]][slot_count[i][1:0]];
+      slot_room[i] = room[req_thread[i]][slot_count[i][1:0]] | below_floor[req_thread[i]][slot_count[i][1:0]];
+      slot_eligible[i] = slot_live[i] & started[req_thread[i]] & slot_room[i];
       started_count[req_thread[i]] = started_count[req_thread[i]] + 3'(slot_live[i] & started[req_thread[i]]);
     end
   end
@@ -428,6 +434,9 @@
   logic [1:0][9:0]        cap_margin;
   logic [1:0][7:0]        margin_above;
   logic [1:0][3:0]        room_next;
+  logic [1:0][9:0]        floor_margin;
+  logic [1:0][7:0]        floor_above;
+  logic [1:0][3:0]        below_floor_next;
 
   always_comb begin
     grant_count = '0;
@@ -459,6 +468,19 @@
         3'd4: room_next[t] = margin_above[t][7:4];
         default: room_next[t] = margin_above[t][3:0];
       endcase
+
+      // Cap floor, worked out like the room
+      floor_margin[t] = 10'(CAP_FLOOR) - {1'b0, occupancy_option[t][0]};
+      for (int k = 0; k < 8; k++) begin
+        floor_above[t][k] = $signed(floor_margin[t]) > $signed(10'(k));
+      end
+      case (grant_count[t])
+        3'd1: below_floor_next[t] = floor_above[t][4:1];
+        3'd2: below_floor_next[t] = floor_above[t][5:2];
+        3'd3: below_floor_next[t] = floor_above[t][6:3];
+        3'd4: below_floor_next[t] = floor_above[t][7:4];
+        default: below_floor_next[t] = floor_above[t][3:0];
+      endcase
     end
   end
 
@@ -466,9 +488,11 @@
     if (rst) begin
       occupancy <= '0;
       room <= '1;
+      below_floor <= '1;
     end else begin
       occupancy <= occupancy_next;
       room <= room_next;
+      below_floor <= below_floor_next;
     end
   end
 
