diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index 0eaa18e..2474c8e 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -213,9 +213,14 @@ module axi_regs #(
   logic [5:0]  qp_max_q  [4];
   logic [23:0] refresh_q [4];
   logic        local_write;
+  logic [5:0]  rows_clamped;
 
   assign local_write = local_finish & access_write_q;
 
+  // RC_ROWS holds its field to 2..34 rows. One clamp serves all four streams.
+  assign rows_clamped = access_data_q[5:0] < 6'd2  ? 6'd2  :
+                        access_data_q[5:0] > 6'd34 ? 6'd34 : access_data_q[5:0];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       for (int s = 0; s < 4; s++) begin
@@ -231,7 +236,7 @@ module axi_regs #(
       case (offset)
         3'd0: target_q[stream] <= access_data_q[23:0];
         3'd1: buffer_q[stream] <= access_data_q[23:0];
-        3'd2: rows_q[stream]   <= access_data_q[5:0];
+        3'd2: rows_q[stream]   <= rows_clamped;
         3'd3: begin
           qp_init_q[stream] <= access_data_q[5:0];
           qp_min_q[stream]  <= access_data_q[13:8];
