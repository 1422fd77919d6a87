--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -25,7 +25,9 @@
   input  logic [5:0]  checkpoint_occupancy,
   output logic        pointer_enable,
   output logic        override_enable,
-  output logic        walk_request
+  output logic        walk_request,
+  input  logic [3:0]  active_mask,
+  output logic [3:0]  way_disable
 );
 
   localparam logic [9:0] CONTROL_WORD = 10'h004;
@@ -164,14 +166,14 @@
   assign word = core_address[11:2];
   assign control_selected = word == CONTROL_WORD;
   assign command_selected = word == COMMAND_WORD;
-  assign status = {18'b0, checkpoint_occupancy, 5'b0, miss_pending, checkpoint_error, walk_busy};
+  assign status = {12'b0, active_mask, 2'b0, checkpoint_occupancy, 5'b0, miss_pending, checkpoint_error, walk_busy};
 
   always_comb begin
     selected_data = '0;
     decode_error = core_write;
     case (word)
       CONTROL_WORD: begin
-        selected_data = {30'b0, override_enable, pointer_enable};
+        selected_data = {26'b0, way_disable, override_enable, pointer_enable};
         decode_error = 1'b0;
       end
       COMMAND_WORD: begin
@@ -227,6 +229,21 @@
     end
   end
 
+  // A write that would disable all four ways leaves way_disable as it was, so one way is always enabled.
+  // Only the APB reset clears way_disable, so a failed way stays off over every core reset.
+  logic keep_ways;
+
+  assign keep_ways = &core_write_data[5:2];
+
+  always_ff @(posedge clk) begin
+    if (apb_reset) begin
+      way_disable <= 4'd0;
+    end
+    else if (control_write & ~keep_ways) begin
+      way_disable <= core_write_data[5:2];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       walk_request <= 1'b0;
--- a/rtl/fill_unit.sv
+++ b/rtl/fill_unit.sv
@@ -16,6 +16,7 @@
 
   // LOOP STATE
   input  logic         walk_active,
+  input  logic [3:0]   active_mask,
   input  logic         walk_busy,              // walk requested, pending or running
   input  logic         drop_partial,
   input  logic         loop_fetching,
@@ -225,6 +226,7 @@
   logic [1:0]   write_mask;
   logic [1:0]   write_exit;
   logic [1:0]   victim_way;
+  logic [1:0]   victim_enabled;
   logic [2:0]   waited;
   logic         window_first;
   logic         window_second;
@@ -338,6 +340,9 @@
       write_exit <= close_exit;
       victim_way <= lru_victim;
     end
+    else begin
+      victim_way <= victim_enabled;
+    end
   end
 
   // WRITE WINDOW
@@ -365,8 +370,29 @@
     end
   end
 
+  // VICTIM REMAP
+  // Each tree bit of the pseudo-LRU is forced away from a disabled way. The stored victim holds the pair bit and
+  // the bit of its own pair; the other pair's bit is read from the set's pseudo-LRU when the pair must change.
+  // The remap follows the active mask, so a closed line that waits over a walk takes an enabled way.
+  logic [2:0] write_lru;
+  logic       pair0_off;
+  logic       pair1_off;
+  logic       victim_pair;
+  logic       other_bit;
+  logic       within_bit;
+
+  assign write_lru = lru[write_address[7:2]];
+  assign pair0_off = active_mask[0] & active_mask[1];
+  assign pair1_off = active_mask[2] & active_mask[3];
+  assign victim_pair = pair0_off | (~pair1_off & victim_way[1]);
+  assign other_bit = victim_way[1] ? write_lru[1] : write_lru[2];
+  assign within_bit = (victim_pair == victim_way[1]) ? victim_way[0] : other_bit;
+  assign victim_enabled[1] = victim_pair;
+  assign victim_enabled[0] = victim_pair ? (active_mask[2] | (~active_mask[3] & within_bit))
+                                         : (active_mask[0] | (~active_mask[1] & within_bit));
+
   assign fill_block = window_first | window_second;
-  assign fill_way = victim_way;
+  assign fill_way = victim_enabled;
   assign fill_write = window_second;
   assign fill_set = write_address[7:2];
   assign fill_write_address = write_address;
@@ -374,7 +400,7 @@
 
   // DATA BANK PORTS
   for (genvar way = 0; way < 4; way++) begin : g_bank
-    assign bank_write_enable[way] = fill_write & (victim_way == way);
+    assign bank_write_enable[way] = fill_write & (victim_enabled == way);
     assign bank_enable[way] = bank_read_ways[way] | bank_write_enable[way];
     assign bank_address[6*way +: 6] = bank_write_enable[way] ? fill_set : bank_read_set;
   end
--- a/rtl/next_line.sv
+++ b/rtl/next_line.sv
@@ -82,6 +82,8 @@
   // WALK, CONTROL AND STATUS
   input  logic         walk_request,
   input  logic         pointer_enable,
+  input  logic [3:0]   way_disable,
+  output logic [3:0]   active_mask,
   output logic         walk_active,
   output logic         walk_busy,
   output logic [5:0]   walk_index,
@@ -173,6 +175,18 @@
     end
   end
 
+  // ACTIVE MASK
+  // The mask changes only while no line is indexed: in a core reset and in the last cycle of a walk.
+  logic walk_last;
+
+  assign walk_last = walk_active & (walk_index == 6'd63);
+
+  always_ff @(posedge clk) begin
+    if (reset | walk_last) begin
+      active_mask <= way_disable;
+    end
+  end
+
   // INDEX STAGE REGISTERS
   logic        stage_fetch;                     // a new line of stage_way
   logic        stage_hold;                      // the line already taken, read again
@@ -194,7 +208,8 @@
   logic [1:0]  selected_way;
 
   for (genvar way = 0; way < 4; way++) begin : g_way
-    assign way_entry[way] = tag_read_data[64*way +: 64];
+    // A disabled way's valid bit reads 0, so that nothing else of its entry is ever selected.
+    assign way_entry[way] = {tag_read_data[64*way + 63] & ~active_mask[way], tag_read_data[64*way +: 63]};
     assign way_hit[way] = way_entry[way][63] & (way_entry[way][62:23] == lookup_address[47:8]);
     assign way_select[way] = stage_lookup ? first_hit[way] : (stage_way == way);
   end
@@ -206,7 +221,6 @@
   assign any_hit = |way_hit;
   assign hit_way[0] = first_hit[1] | first_hit[3];
   assign hit_way[1] = first_hit[2] | first_hit[3];
-  assign selected_way = stage_lookup ? hit_way : stage_way;
 
   always_comb begin
     entry = '0;
@@ -274,6 +288,15 @@
   assign hold_go = follow & fetch_stall;
   assign wait_go = ~restart_busy & stage_line & ~pointer_ok;
   assign miss_go = ~restart_busy & stage_lookup & ~any_hit;
+
+  // A lookup that misses takes the lowest enabled way, since hit_way is 0 without a hit. A miss in a cycle of
+  // core reset is not taken, as miss_valid shows.
+  logic [1:0] miss_way;
+  logic       miss_taken;
+
+  assign miss_way = ~active_mask[0] ? 2'd0 : (~active_mask[1] ? 2'd1 : (~active_mask[2] ? 2'd2 : 2'd3));
+  assign miss_taken = miss_go & ~reset;
+  assign selected_way = stage_lookup ? (hit_way | (miss_taken ? miss_way : 2'd0)) : stage_way;
   assign line_new = ((stage_fetch & entry[63]) | (stage_lookup & any_hit)) & ~flush;
 
   assign alternate_set = redirect_go ? redirect_q_address[7:2] : (pending_go ? pending_address[7:2] : stage_set);
--- a/rtl/uop_cache.sv
+++ b/rtl/uop_cache.sv
@@ -201,6 +201,8 @@
   logic          walk_active;
   logic          walk_busy;
   logic [5:0]    walk_index;
+  logic [3:0]    active_mask;                  // enabled ways are 0
+  logic [3:0]    way_disable;
   logic          pointer_enable;
   logic          override_enable;
   logic          miss_request;
@@ -281,6 +283,8 @@
     .train_pointer               (train_pointer),
     .walk_request                (walk_request),
     .pointer_enable              (pointer_enable),
+    .way_disable                 (way_disable),
+    .active_mask                 (active_mask),
     .walk_active                 (walk_active),
     .walk_busy                   (walk_busy),
     .walk_index                  (walk_index),
@@ -344,6 +348,7 @@
     .fill_kind          (fill_kind),
     .fill_taken         (fill_taken),
     .walk_active        (walk_active),
+    .active_mask        (active_mask),
     .walk_busy          (walk_busy | walk_request),
     .drop_partial       (redirect_flush | override_flush | walk_active),
     .loop_fetching      (loop_fetching),
@@ -562,7 +567,9 @@
     .checkpoint_occupancy   (checkpoint_occupancy),
     .pointer_enable         (pointer_enable),
     .override_enable        (override_enable),
-    .walk_request           (walk_request)
+    .walk_request           (walk_request),
+    .active_mask            (active_mask),
+    .way_disable            (way_disable)
   );
 
   // TAG ARRAYS
@@ -572,7 +579,7 @@
     .read_enable   (tag_read_enable),
     .read_address  (tag_read_address),
     .read_data     (tag_read_data[64*0 +: 64]),
-    .write_enable  (tag_write_enable[0]),
+    .write_enable  (tag_write_enable[0] & (~active_mask[0] | walk_active)),
     .write_address (tag_write_address),
     .write_data    (tag_write_data),
     .write_mask    (tag_write_mask)
@@ -584,7 +591,7 @@
     .read_enable   (tag_read_enable),
     .read_address  (tag_read_address),
     .read_data     (tag_read_data[64*1 +: 64]),
-    .write_enable  (tag_write_enable[1]),
+    .write_enable  (tag_write_enable[1] & (~active_mask[1] | walk_active)),
     .write_address (tag_write_address),
     .write_data    (tag_write_data),
     .write_mask    (tag_write_mask)
@@ -596,7 +603,7 @@
     .read_enable   (tag_read_enable),
     .read_address  (tag_read_address),
     .read_data     (tag_read_data[64*2 +: 64]),
-    .write_enable  (tag_write_enable[2]),
+    .write_enable  (tag_write_enable[2] & (~active_mask[2] | walk_active)),
     .write_address (tag_write_address),
     .write_data    (tag_write_data),
     .write_mask    (tag_write_mask)
@@ -608,7 +615,7 @@
     .read_enable   (tag_read_enable),
     .read_address  (tag_read_address),
     .read_data     (tag_read_data[64*3 +: 64]),
-    .write_enable  (tag_write_enable[3]),
+    .write_enable  (tag_write_enable[3] & (~active_mask[3] | walk_active)),
     .write_address (tag_write_address),
     .write_data    (tag_write_data),
     .write_mask    (tag_write_mask)
@@ -618,8 +625,8 @@
   data_ram u_data_way0_half0 (
     .clk          (clk),
     .scan_en      (scan_en),
-    .enable       (bank_enable[0]),
-    .write_enable (bank_write_enable[0]),
+    .enable       (bank_enable[0] & ~active_mask[0]),
+    .write_enable (bank_write_enable[0] & ~active_mask[0]),
     .address      (bank_address[6*0 +: 6]),
     .write_data   (half0_write_data),
     .read_data    (half0_read_data[256*0 +: 256])
@@ -628,8 +635,8 @@
   data_ram u_data_way0_half1 (
     .clk          (clk),
     .scan_en      (scan_en),
-    .enable       (bank_enable[0]),
-    .write_enable (bank_write_enable[0]),
+    .enable       (bank_enable[0] & ~active_mask[0]),
+    .write_enable (bank_write_enable[0] & ~active_mask[0]),
     .address      (bank_address[6*0 +: 6]),
     .write_data   (half1_write_data),
     .read_data    (half1_read_data[256*0 +: 256])
@@ -638,8 +645,8 @@
   data_ram u_data_way1_half0 (
     .clk          (clk),
     .scan_en      (scan_en),
-    .enable       (bank_enable[1]),
-    .write_enable (bank_write_enable[1]),
+    .enable       (bank_enable[1] & ~active_mask[1]),
+    .write_enable (bank_write_enable[1] & ~active_mask[1]),
     .address      (bank_address[6*1 +: 6]),
     .write_data   (half0_write_data),
     .read_data    (half0_read_data[256*1 +: 256])
@@ -648,8 +655,8 @@
   data_ram u_data_way1_half1 (
     .clk          (clk),
     .scan_en      (scan_en),
-    .enable       (bank_enable[1]),
-    .write_enable (bank_write_enable[1]),
+    .enable       (bank_enable[1] & ~active_mask[1]),
+    .write_enable (bank_write_enable[1] & ~active_mask[1]),
     .address      (bank_address[6*1 +: 6]),
     .write_data   (half1_write_data),
     .read_data    (half1_read_data[256*1 +: 256])
@@ -658,8 +665,8 @@
   data_ram u_data_way2_half0 (
     .clk          (clk),
     .scan_en      (scan_en),
-    .enable       (bank_enable[2]),
-    .write_enable (bank_write_enable[2]),
+    .enable       (bank_enable[2] & ~active_mask[2]),
+    .write_enable (bank_write_enable[2] & ~active_mask[2]),
     .address      (bank_address[6*2 +: 6]),
     .write_data   (half0_write_data),
     .read_data    (half0_read_data[256*2 +: 256])
@@ -668,8 +675,8 @@
   data_ram u_data_way2_half1 (
     .clk          (clk),
     .scan_en      (scan_en),
-    .enable       (bank_enable[2]),
-    .write_enable (bank_write_enable[2]),
+    .enable       (bank_enable[2] & ~active_mask[2]),
+    .write_enable (bank_write_enable[2] & ~active_mask[2]),
     .address      (bank_address[6*2 +: 6]),
     .write_data   (half1_write_data),
     .read_data    (half1_read_data[256*2 +: 256])
@@ -678,8 +685,8 @@
   data_ram u_data_way3_half0 (
     .clk          (clk),
     .scan_en      (scan_en),
-    .enable       (bank_enable[3]),
-    .write_enable (bank_write_enable[3]),
+    .enable       (bank_enable[3] & ~active_mask[3]),
+    .write_enable (bank_write_enable[3] & ~active_mask[3]),
     .address      (bank_address[6*3 +: 6]),
     .write_data   (half0_write_data),
     .read_data    (half0_read_data[256*3 +: 256])
@@ -688,8 +695,8 @@
   data_ram u_data_way3_half1 (
     .clk          (clk),
     .scan_en      (scan_en),
-    .enable       (bank_enable[3]),
-    .write_enable (bank_write_enable[3]),
+    .enable       (bank_enable[3] & ~active_mask[3]),
+    .write_enable (bank_write_enable[3] & ~active_mask[3]),
     .address      (bank_address[6*3 +: 6]),
     .write_data   (half1_write_data),
     .read_data    (half1_read_data[256*3 +: 256])
