diff --git a/rtl/cpe_pkg.sv b/rtl/cpe_pkg.sv
index b28dff6..0afa7b6 100644
--- a/rtl/cpe_pkg.sv
+++ b/rtl/cpe_pkg.sv
@@ -61,7 +61,7 @@ package cpe_pkg;
   localparam int COUNT_W = 16;
 
   // settings at reset
-  localparam logic [3:0] CTRL_RESET = 4'b0111;
+  localparam logic [3:0] CTRL_RESET = 4'b0101;
   localparam logic [GAIN_W-1:0] KP_RESET = 4'd2;
   localparam logic [GAIN_W-1:0] KI_RESET = 4'd6;
   localparam logic [GAIN_W-1:0] KB_RESET = 4'd3;
