diff --git a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
index b353983..745ef60 100644
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -13,6 +13,10 @@ module xcheck_tb;
   // on at the second, and each unit registers it at the third, so its outputs are unknown until then.
   localparam int RESET_SETTLE = 3;
 
+  // Check both handshakes from the first edge, before any register is known, because rst_n closes them itself
+  localparam int HANDSHAKES = 2;
+  localparam int HANDSHAKE_SETTLE = 0;
+
   logic        clk = 1'b0;
   logic        rst_n;
   logic        in_ready;
@@ -24,7 +28,7 @@ module xcheck_tb;
 
   int          failures [2][OUTPUTS];
   int          first_edge [2][OUTPUTS];
-  int          checked [2];
+  int          checked [2][OUTPUTS];
   int          passed = 0;
   int          failed = 0;
 
@@ -55,6 +59,10 @@ module xcheck_tb;
     endcase
   endfunction
 
+  function automatic int settle(input int index);
+    return index < HANDSHAKES ? HANDSHAKE_SETTLE : RESET_SETTLE;
+  endfunction
+
   // Record which control outputs are X or Z just before an edge
   task automatic sample(input int phase, input int edge_number);
     logic [OUTPUTS-1:0] unknown;
@@ -63,8 +71,9 @@ module xcheck_tb;
     unknown[2] = $isunknown(out_last);
     unknown[3] = $isunknown(out_bytes);
     unknown[4] = $isunknown(scan_out);
-    checked[phase]++;
     for (int index = 0; index < OUTPUTS; index++) begin
+      if (phase == 0 && edge_number <= settle(index)) continue;
+      checked[phase][index]++;
       if (unknown[index]) begin
         if (failures[phase][index] == 0) begin
           first_edge[phase][index] = edge_number;
@@ -84,14 +93,17 @@ module xcheck_tb;
     clk = 1'b0;
   endtask
 
-  task automatic report(input int phase, input string window);
+  task automatic report(input int phase);
+    string window;
     for (int index = 0; index < OUTPUTS; index++) begin
+      if (phase == 0) window = $sformatf("during reset (edges %0d to %0d)", settle(index) + 1, RESET_CYCLES);
+      else window = $sformatf("after release (edges %0d to %0d)", RESET_CYCLES + 1, RESET_CYCLES + RUN_CYCLES);
       if (failures[phase][index] == 0) begin
-        $display("PASS %-9s known %s, %0d edges", output_name(index), window, checked[phase]);
+        $display("PASS %-9s known %s, %0d edges", output_name(index), window, checked[phase][index]);
         passed++;
       end else begin
         $display("FAIL %-9s X or Z %s at %0d of %0d edges, first at edge %0d", output_name(index), window,
-                 failures[phase][index], checked[phase], first_edge[phase][index]);
+                 failures[phase][index], checked[phase][index], first_edge[phase][index]);
         failed++;
       end
     end
@@ -99,8 +111,8 @@ module xcheck_tb;
 
   initial begin
     $display("xcheck_tb: every register starts unknown, in_valid 0, out_ready 1, scan pins 0");
-    $display("xcheck_tb: rst_n low for %0d edges, checked from edge %0d, then %0d edges after release",
-             RESET_CYCLES, RESET_SETTLE + 1, RUN_CYCLES);
+    $display("xcheck_tb: rst_n low for %0d edges, handshakes checked from edge %0d and the rest from edge %0d, then %0d edges after release",
+             RESET_CYCLES, HANDSHAKE_SETTLE + 1, RESET_SETTLE + 1, RUN_CYCLES);
 
     // Assert reset after time 0 so that the negative edge is seen
     #(1.0);
@@ -108,7 +120,7 @@ module xcheck_tb;
 
     // Hold reset, checking once it has settled
     for (int edge_number = 1; edge_number <= RESET_CYCLES; edge_number++) begin
-      clock_edge(0, edge_number, edge_number > RESET_SETTLE);
+      clock_edge(0, edge_number, 1'b1);
     end
     $display("xcheck_tb: releasing rst_n after edge %0d", RESET_CYCLES);
     rst_n = 1'b1;
@@ -118,8 +130,8 @@ module xcheck_tb;
       clock_edge(1, edge_number, 1'b1);
     end
 
-    report(0, $sformatf("during reset (edges %0d to %0d)", RESET_SETTLE + 1, RESET_CYCLES));
-    report(1, $sformatf("after release (edges %0d to %0d)", RESET_CYCLES + 1, RESET_CYCLES + RUN_CYCLES));
+    report(0);
+    report(1);
     $display("xcheck_tb: %0d passed, %0d failed", passed, failed);
     $finish;
   end
