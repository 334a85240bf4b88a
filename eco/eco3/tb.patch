--- a/tb/bonito_tb.sv
+++ b/tb/bonito_tb.sv
@@ -38,16 +38,17 @@
     localparam logic [7:0] ADDR_INPUT       = 8'h09;
     localparam logic [7:0] ADDR_PHASOR      = 8'h20;
 
-    // ECO 1 makes stepping 2 of the 40-gate block, and ECO 2 stepping 3,
-    // whose ID revision field reads 0x03 and whose SCALE has BIN_SHIFT in
-    // bit 16. The other gate counts stay at stepping 1.
-    localparam int          STEPPING        = (BUILD_GATES == 40) ? 3 : 1;
-    localparam logic [23:0] ID_UPPER        = {16'h5244, 8'(STEPPING)};
-    localparam logic [31:0] ID_STEPPING_3   = 32'h5244_0328;
+    // ECO 1 makes stepping 2 of the 40-gate block, ECO 2 stepping 3, whose
+    // SCALE has BIN_SHIFT in bit 16, and ECO 3 stepping 4, whose ID
+    // revision field reads 0x06. The other gate counts stay at stepping 1.
+    localparam int          STEPPING        = (BUILD_GATES == 40) ? 4 : 1;
+    localparam int          REVISION        = (STEPPING == 4) ? 6 : STEPPING;
+    localparam logic [23:0] ID_UPPER        = {16'h5244, 8'(REVISION)};
+    localparam logic [31:0] ID_STEPPING_4   = 32'h5244_0628;
     localparam logic [31:0] SCALE_RESET     = 32'h0000_1F05;
     localparam logic [31:0] PHASOR_RESET    = 32'h07FF_0000;
     localparam logic [31:0] RANGE_MASK      = 32'h0000_0FFF;
-    localparam logic [31:0] SCALE_MASK      = (STEPPING == 3) ? 32'h0001_1F0F : 32'h0000_1F0F;
+    localparam logic [31:0] SCALE_MASK      = (STEPPING >= 3) ? 32'h0001_1F0F : 32'h0000_1F0F;
     localparam logic [31:0] PHASOR_MASK     = 32'h0FFF_0FFF;
     localparam logic [31:0] IQ_SWAP         = 32'h0000_0001;
     localparam logic [31:0] BIN_SHIFT       = 32'h0001_0000;
@@ -2344,8 +2345,9 @@
     // ======================================================================
 
     task automatic need_stepping_3();
-        if (STEPPING != 3) begin
-            fail($sformatf("run %s needs stepping 3, the bench was built for %0d gates", test_name, BUILD_GATES));
+        if (STEPPING < 3) begin
+            fail($sformatf("run %s needs stepping 3 or later, the bench was built for %0d gates", test_name,
+                           BUILD_GATES));
             finish_run();
         end
     endtask
@@ -2525,7 +2527,7 @@
         need_stepping_3();
 
         group_begin("INPUT reset value and field");
-        reg_expect(ADDR_ID, ID_STEPPING_3, "ID of stepping 3");
+        reg_expect(ADDR_ID, ID_STEPPING_4, "ID of stepping 4");
         reg_expect(ADDR_INPUT, 32'h0, "INPUT reset value");
         reg_write_word(ADDR_INPUT, 32'hFFFF_FFFF);
         reg_expect(ADDR_INPUT, IQ_SWAP, "INPUT after all-ones write");
--- a/tb/bonito_xcheck_tb.sv
+++ b/tb/bonito_xcheck_tb.sv
@@ -14,7 +14,7 @@
     localparam int BUILD_GATES = 40;
 `endif
 
-    localparam logic [31:0] ID_VALUE = {24'h52_4403, 8'(BUILD_GATES)};
+    localparam logic [31:0] ID_VALUE = {24'h52_4406, 8'(BUILD_GATES)};
 
     // ======================================================================
     // Ports
