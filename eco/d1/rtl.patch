--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -159,6 +159,7 @@
   logic        control_selected;
   logic        command_selected;
   logic        checkpoint_error;
+  logic        way_disable_refused;
   logic [31:0] status;
   logic [31:0] selected_data;
   logic        decode_error;
@@ -166,7 +167,8 @@
   assign word = core_address[11:2];
   assign control_selected = word == CONTROL_WORD;
   assign command_selected = word == COMMAND_WORD;
-  assign status = {12'b0, active_mask, 2'b0, checkpoint_occupancy, 5'b0, miss_pending, checkpoint_error, walk_busy};
+  assign status = {11'b0, way_disable_refused, active_mask, 2'b0, checkpoint_occupancy, 5'b0, miss_pending,
+                   checkpoint_error, walk_busy};
 
   always_comb begin
     selected_data = '0;
@@ -244,6 +246,19 @@
     end
   end
 
+  // The refused write is kept over a core reset, as way_disable is, so only the APB reset clears it.
+  always_ff @(posedge clk) begin
+    if (apb_reset) begin
+      way_disable_refused <= 1'b0;
+    end
+    else if (control_write & keep_ways) begin
+      way_disable_refused <= 1'b1;
+    end
+    else if (command_write & core_write_data[2]) begin
+      way_disable_refused <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       walk_request <= 1'b0;
