--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -235,14 +235,7 @@
 
   assign keep_ways = &core_write_data[5:2];
 
-  always_ff @(posedge clk) begin
-    if (apb_reset) begin
-      way_disable <= 4'd0;
-    end
-    else if (control_write & ~keep_ways) begin
-      way_disable <= core_write_data[5:2];
-    end
-  end
+  assign way_disable = 4'd0;
 
   always_ff @(posedge clk) begin
     if (reset) begin
--- a/rtl/next_line.sv
+++ b/rtl/next_line.sv
@@ -181,11 +181,7 @@
 
   assign walk_last = walk_active & (walk_index == 6'd63);
 
-  always_ff @(posedge clk) begin
-    if (reset | walk_last) begin
-      active_mask <= way_disable;
-    end
-  end
+  assign active_mask = 4'd0;
 
   // INDEX STAGE REGISTERS
   logic        stage_fetch;                     // a new line of stage_way
