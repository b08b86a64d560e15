--- a/tb/cabac_enc_tb.sv
+++ b/tb/cabac_enc_tb.sv
@@ -15,6 +15,7 @@
 
   // REGISTER MAP
   localparam logic [12:0] ADDR_ID = 13'h000;
+  localparam logic [31:0] ID_VALUE = 32'h4341_0010 + ENGINES;  // metal revision 1
   localparam logic [12:0] ADDR_POWER = 13'h004;
   localparam logic [12:0] ADDR_ENGINES = 13'h008;
   localparam logic [12:0] ADDR_IRQ = 13'h00C;
@@ -1075,7 +1076,7 @@
 
   task automatic common_setup(input bit power);
     reset_both();
-    expect_read(ADDR_ID, 32'h4341_0000 + ENGINES, "ID");
+    expect_read(ADDR_ID, ID_VALUE, "ID");
     expect_read(ADDR_POWER, 32'h3, "POWER after reset");
     expect_write(ADDR_IRQ_EN, RECORD_ERROR_BITS, "IRQ_EN");
     load_init_table();
@@ -1190,7 +1191,7 @@
         5: expect_read(ADDR_ENGINES, 32'h0, "ENGINES during coding", OKAY, 32'h0, $urandom_range(2));
         6: expect_read(rc_address(s, 5), 32'h0, "RC_STATUS during coding", OKAY, 32'h0, $urandom_range(2));
         default: begin
-          post_access(ACCESS_PAIR, ADDR_IRQ_EN, RECORD_ERROR_BITS, LAUNCH_NEAR, 1, 32'h4341_0000 + ENGINES,
+          post_access(ACCESS_PAIR, ADDR_IRQ_EN, RECORD_ERROR_BITS, LAUNCH_NEAR, 1, ID_VALUE,
                       32'hFFFF_FFFF, OKAY, "ID beside an IRQ_EN write", id);
           wait_access(id);
         end
@@ -1495,7 +1496,7 @@
     switched_held = 1;
     expect_read(ADDR_ENGINES, 32'h0, "ENGINES during core_rst_n", SLVERR, 32'h0);
     expect_write(ADDR_POWER, 32'h7, "POWER during core_rst_n", SLVERR);
-    expect_read(ADDR_ID, 32'h4341_0000 + ENGINES, "ID during core_rst_n");
+    expect_read(ADDR_ID, ID_VALUE, "ID during core_rst_n");
     if (result_resp[flight % RING] !== OKAY && result_resp[flight % RING] !== SLVERR)
       report_error($sformatf("read in flight at core_rst_n answered %b", result_resp[flight % RING]));
     $display("NOTE read in flight at core_rst_n answered %b", result_resp[flight % RING]);
