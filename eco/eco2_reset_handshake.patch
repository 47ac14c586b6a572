--- a/rtl/top/helmond_oce.sv
+++ b/rtl/top/helmond_oce.sv
@@ -41,6 +41,7 @@
 
   logic [LANES-1:0] lane_node_ready;
   logic [LANES-1:0] lane_code_valid;
+  logic [LANES-1:0] lane_out_of_reset;
   logic [23:0] chain_end;
 
   logic lane_request;
@@ -133,6 +134,8 @@
       .reset_out_n(lane_reset_n)
     );
 
+    assign lane_out_of_reset[lane] = lane_reset_n;
+
     oce_lane u_lane (
       .core_clk(lane_clock),
       .array_clk(array_clock),
@@ -158,9 +161,10 @@
     );
   end
 
-  // the raw reset closes the handshakes at once, ahead of the lanes' own reset
-  assign node_ready = lane_node_ready & {LANES{core_rst_n}};
-  assign code_valid = lane_code_valid & {LANES{core_rst_n}};
+  // The raw reset closes the handshakes at once. Each lane's own reset keeps them
+  // closed until its registers have left reset, also after a pulse between two edges.
+  assign node_ready = lane_node_ready & lane_out_of_reset & {LANES{core_rst_n}};
+  assign code_valid = lane_code_valid & lane_out_of_reset & {LANES{core_rst_n}};
 
   // the shared segments and lockup latches are stitched in after synthesis
   assign scan_out = chain_end & {24{test_mode}};
