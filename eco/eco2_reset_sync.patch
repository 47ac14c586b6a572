--- a/rtl/lib/oce_reset_sync.sv
+++ b/rtl/lib/oce_reset_sync.sv
@@ -8,24 +8,18 @@
   logic stage_first;
   logic stage_second;
 
-  // The kit's asynchronous-reset flop has only QN. The first stage is preset
-  // and the second cleared, so with the inversion between them the output is
-  // low in reset and rises at the second edge after the release.
-  DFFASRHQNx1_ASAP7_75t_R u_first (
-    .CLK(clock),
-    .D(1'b1),
-    .RESETN(reset_in_n),
-    .SETN(1'b1),
-    .QN(stage_first)
-  );
-
-  DFFASRHQNx1_ASAP7_75t_R u_second (
-    .CLK(clock),
-    .D(stage_first),
-    .RESETN(1'b1),
-    .SETN(reset_in_n),
-    .QN(stage_second)
-  );
+  // Both stages are registers, so the output rises after the second edge in
+  // simulation too, and no register of the domain takes its reset at that edge
+  // from the order in which the simulator updates them.
+  always_ff @(posedge clock or negedge reset_in_n) begin
+    if (!reset_in_n) begin
+      stage_first <= 1'b0;
+      stage_second <= 1'b0;
+    end else begin
+      stage_first <= 1'b1;
+      stage_second <= stage_first;
+    end
+  end
 
   // test bypass
   assign reset_out_n = test_mode ? reset_in_n : stage_second;
