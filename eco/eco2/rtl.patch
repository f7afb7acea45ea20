diff --git a/rtl/slow_loop.sv b/rtl/slow_loop.sv
index a7c3a43..9225f37 100644
--- a/rtl/slow_loop.sv
+++ b/rtl/slow_loop.sv
@@ -61,7 +61,7 @@ module slow_loop
     if (!rst_n) begin
       settle_count <= cd_settle_reset;
       blocks_since <= '0;
-      previous_slow_en <= 1'b1;
+      previous_slow_en <= CTRL_RESET[1];
     end else begin
       if (block_valid) begin
         previous_slow_en <= slow_en;
