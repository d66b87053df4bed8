--- a/rtl/prf_read_arb.sv
+++ b/rtl/prf_read_arb.sv
@@ -1,10 +1,13 @@
 // Read arbitration: issue port registers, bank decode and replay
 //
 // Each read tag is registered at the pins and decoded to its bank. In every
-// bank the two lowest-numbered valid ports win bank ports 2b and 2b+1, and
-// every other valid port is replayed, as is every valid port while the domain
-// is in reset. The winners' rows leave from registers that drive the spine to
-// all four lanes, so no logic follows them.
+// bank the two valid ports served first win, and the others are replayed, as
+// is every valid port while the domain is in reset. A port with more losses
+// in a row (counted up to 2) is served first, and equal counts go in port
+// order, reversed among ports at count 2 on every other cycle so that no port
+// starves. The two winners take bank ports 2b and 2b+1 in port order. Their
+// rows leave from registers that drive the spine to all four lanes, so no
+// logic follows them.
 module prf_read_arb
   import prf_pkg::*;
 (
@@ -48,14 +51,59 @@
     end
   end
 
-  // Valid lower ports of the same bank
+  // Loss bits of each port, holding the count 0 to 2 in
+  // {lost_twice, lost_once} as 00, 01 and 11
+  logic [NUM_READ-1:0] lost_once;
+  logic [NUM_READ-1:0] lost_twice;
+  logic                reverse_order;
+
+  // Port i is served before port p (i < p) unless p has more losses in a
+  // row, or both have two and the order is reversed
+  logic [NUM_READ-1:0][NUM_READ-1:0] served_before;
+  logic                              more_losses;
+  logic                              reversed_tie;
+
+  always_comb begin
+    served_before = '0;
+    for (int p = 0; p < NUM_READ; p++) begin
+      for (int i = 0; i < p; i++) begin
+        more_losses = (lost_twice[p] & ~lost_twice[i]) | (lost_once[p] & ~lost_once[i]);
+        reversed_tie = lost_twice[p] & lost_twice[i] & reverse_order;
+        served_before[p][i] = ~more_losses & ~reversed_tie;
+        served_before[i][p] = more_losses | reversed_tie;
+      end
+    end
+  end
+
+  // Ports behind two valid ports of the same bank that are served first
+  logic [NUM_READ-1:0] behind_two;
+  logic [2:0]          served_ahead;
+
+  always_comb begin
+    for (int p = 0; p < NUM_READ; p++) begin
+      served_ahead = 3'd0;
+      for (int i = 0; i < NUM_READ; i++) begin
+        if (port_valid[i] && same_bank[p > i ? p : i][p > i ? i : p] && served_before[p][i]) begin
+          served_ahead = served_ahead + 3'd1;
+        end
+      end
+      behind_two[p] = served_ahead >= 3'd2;
+    end
+  end
+
+  // Contending ports, at most two a bank
+  logic [NUM_READ-1:0] contending;
+
+  assign contending = port_valid & ~behind_two;
+
+  // Contending lower ports of the same bank
   logic [NUM_READ-1:0][2:0] ahead;
 
   always_comb begin
     for (int p = 0; p < NUM_READ; p++) begin
       ahead[p] = 3'd0;
       for (int i = 0; i < p; i++) begin
-        if (port_valid[i] && same_bank[p][i]) begin
+        if (contending[i] && same_bank[p][i]) begin
           ahead[p] = ahead[p] + 3'd1;
         end
       end
@@ -68,7 +116,7 @@
 
   always_comb begin
     for (int p = 0; p < NUM_READ; p++) begin
-      won[p] = port_valid[p] && ahead[p] < 3'd2 && !rst;
+      won[p] = contending[p] && ahead[p] < 3'd2 && !rst;
       bank_port[p] = {port_tag[p][1:0], ahead[p][0]};
     end
   end
@@ -90,6 +138,19 @@
     end
   end
 
+  // Loss bits shift in each loss, a win clears them, an idle port keeps them
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lost_once <= '0;
+      lost_twice <= '0;
+      reverse_order <= 1'b0;
+    end else begin
+      lost_once <= (lost_once | port_valid) & ~won;
+      lost_twice <= (lost_twice | (port_valid & lost_once)) & ~won;
+      reverse_order <= ~reverse_order;
+    end
+  end
+
   // Arbitration registers
   always_ff @(posedge clk) begin
     iss_replay <= port_valid & ~won;
