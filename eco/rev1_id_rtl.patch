--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -47,7 +47,8 @@
 );
 
   localparam int EVENTS = 4 + NUM_ENGINES;
-  localparam logic [31:0] ID_VALUE = 32'h4341_0000 | 32'(NUM_ENGINES);
+  localparam logic [3:0]  METAL_REVISION = 4'd1;  // ID bits [7:4]
+  localparam logic [31:0] ID_VALUE = 32'h4341_0000 | (32'(METAL_REVISION) << 4) | 32'(NUM_ENGINES);
 
   // LINK TO THE CORE SIDE
   // After a reset of this domain the slave stays closed until the core side reports that no access
