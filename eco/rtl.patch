--- a/rtl/fdu_advance.sv
+++ b/rtl/fdu_advance.sv
@@ -66,6 +66,7 @@
   logic [2:0][11:0] weight_stage_step;
   logic        weight_read_valid;
   logic        weight_read_first;
+  logic        weight_read_group;
   logic        weight_read_early;
   logic [5:0]  stage3_channel;
   logic        stage3_pass;
@@ -80,7 +81,13 @@
   logic        early_hit;
 
   // Weight slot
+  logic        pair0_read;
   logic [3:0]  macro_read;
+  logic        group_slot;
+  logic        idle_slot;
+  logic        early_word;
+  logic        early_rewrite;
+  logic        slot_open;
 
   logic [4:0]  busy_count;
 
@@ -243,17 +250,39 @@
     end
   end
 
+  // Mark the first step of a weight group
+  // The register has no reset, because it is read only together with weight_read_valid.
+  always_ff @(posedge core_clk) begin
+    if (advance_north) begin
+      weight_read_group <= ~stage3_pass & (stage3_element == 5'd0) & (stage3_channel[1:0] == 2'd0);
+    end
+  end
+
+  // Open a weight slot
+  // A pending word is written only in the first cycle of a weight group, or while the lanes stand at a frame
+  // start with no frame to read and no read in flight.
+  assign group_slot = advance_north & weight_read_valid & weight_read_group;
+  assign idle_slot = frame_start & ~read_full & ~(|weight_stage_valid) & ~weight_read_valid;
+  assign slot_open = idle_slot | group_slot;
+
+  // Read the early word again when the slot rewrites it
+  // The written macro passes the new word through to its output, and the other pair-0 macro reads the same
+  // address, so the group never uses the word held from before the write.
+  assign early_word = early_valid & ~weight_macro[1] & (weight_address == early_address);
+  assign early_rewrite = weight_pending & group_slot & early_word;
+
   // Read the weight pairs
   // Element 0 of pass 0 uses the held early word while it is valid.
-  assign weight_read[0] = advance_north & weight_read_valid & (weight_read_early | (~weight_read_pass & ~(weight_read_first & early_valid)));
+  assign pair0_read = advance_north & weight_read_valid & (weight_read_early | (~weight_read_pass & ~(weight_read_first & early_valid)));
+  assign weight_read[0] = pair0_read | early_rewrite;
   assign weight_read[1] = advance_south & weight_read_valid & weight_read_pass;
 
-  // Weight slot
-  // A pending word goes to its macro in a cycle in which that macro is not read.
+  // Write the pending word into its macro in an open slot
+  // The macro is not read in that cycle, apart from the read of a rewritten early word at the written address.
   always_comb begin
-    macro_read = {weight_read[1], weight_read[1], weight_read[0], weight_read[0]};
+    macro_read = {weight_read[1], weight_read[1], pair0_read, pair0_read};
     weight_write = '0;
-    if (weight_pending && !scan_en && !macro_read[weight_macro]) begin
+    if (weight_pending && slot_open && !scan_en && !macro_read[weight_macro]) begin
       weight_write[weight_macro] = 1'b1;
     end
   end
@@ -262,7 +291,7 @@
 
   // Track the held early word
   // A write to its address clears it, so the first step of the channel reads pair 0 itself.
-  assign early_set = weight_read[0] & weight_read_early;
+  assign early_set = pair0_read & weight_read_early;
   assign early_consume = advance_north & weight_read_valid & weight_read_first;
   assign early_hit = early_valid & (weight_write[0] | weight_write[1]) & (weight_address == early_address);
 
--- a/rtl/fdu_parser.sv
+++ b/rtl/fdu_parser.sv
@@ -46,7 +46,7 @@
   input  logic        status_busy
 );
 
-  localparam logic [15:0] REVISION = 16'h0001;
+  localparam logic [15:0] REVISION = 16'h0002;
 
   localparam logic [3:0] TYPE_NULL = 4'd0;
   localparam logic [3:0] TYPE_SAMPLE = 4'd1;
--- a/rtl/fdu_weight_store.sv
+++ b/rtl/fdu_weight_store.sv
@@ -132,7 +132,7 @@
 
   // Invariants
   for (genvar m = 0; m < 4; m++) begin : g_check
-    assert property (@(posedge core_clk) !(weight_write[m] && weight_read[m / 2]));
+    assert property (@(posedge core_clk) !(weight_write[m] && weight_read[m / 2]) || (m < 2 && weight_address == pair0_read_address));
   end
 
 endmodule
