--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -247,17 +247,7 @@
   end
 
   // The refused write is kept over a core reset, as way_disable is, so only the APB reset clears it.
-  always_ff @(posedge clk) begin
-    if (apb_reset) begin
-      way_disable_refused <= 1'b0;
-    end
-    else if (control_write & keep_ways) begin
-      way_disable_refused <= 1'b1;
-    end
-    else if (command_write & core_write_data[2]) begin
-      way_disable_refused <= 1'b0;
-    end
-  end
+  assign way_disable_refused = 1'b0;
 
   always_ff @(posedge clk) begin
     if (reset) begin
