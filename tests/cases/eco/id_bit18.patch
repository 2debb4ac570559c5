diff -ru a/rtl/dcu_pkg.sv b/rtl/dcu_pkg.sv
--- a/rtl/dcu_pkg.sv
+++ b/rtl/dcu_pkg.sv
@@ -31,7 +31,7 @@
   localparam logic [15:0] ADDR_CY = 16'h0040;
   localparam logic [15:0] ADDR_GROUP = 16'h0080;
 
-  localparam logic [31:0] ID_VALUE = 32'h4443_5532;
+  localparam logic [31:0] ID_VALUE = 32'h4447_5532;
 
   // MEMORY SPACES
   localparam logic [7:0] PAGE_COEF_X = 8'h10;
diff -ru a/tb/dcu_tb.sv b/tb/dcu_tb.sv
--- a/tb/dcu_tb.sv
+++ b/tb/dcu_tb.sv
@@ -34,7 +34,7 @@
   localparam logic [15:0] MEM_SHOT_A = 16'h3000;
   localparam logic [15:0] MEM_SHOT_B = 16'h3040;
 
-  localparam logic [31:0] ID_VALUE = 32'h4443_5532;
+  localparam logic [31:0] ID_VALUE = 32'h4447_5532;
 
   localparam int LINK_DOWN = 0;
   localparam int FRAME_ERROR = 1;
diff -ru a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -8,7 +8,7 @@
   localparam int RESET_CYCLES = 20;
   localparam int CHECK_CYCLES = 4000;
   // ID register, doc/interface.rst (Registers): 32 bits, zeros above its width.
-  localparam logic [47:0] ID_EXPECTED = 48'h0000_4443_5532;
+  localparam logic [47:0] ID_EXPECTED = 48'h0000_4447_5532;
 
   logic        clk_core = 1'b0;
   logic        rx_clk = 1'b0;
