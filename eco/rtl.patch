--- a/rtl/fdu.sv	2026-12-26 14:04:25.788733482 +0000
+++ b/rtl/fdu.sv	2026-12-26 14:04:32.711337549 +0000
@@ -88,6 +88,7 @@
   logic             step_frame_start;
   logic             step_load;
   logic [1:0]       weight_read;
+  logic             weight_reread;
   logic [8:0]       pair0_read_address;
   logic [8:0]       pair1_read_address;
   logic             weight_read_pass;
@@ -215,6 +216,7 @@
     .step_frame_start    (step_frame_start),
     .step_load           (step_load),
     .weight_read         (weight_read),
+    .weight_reread       (weight_reread),
     .pair0_read_address  (pair0_read_address),
     .pair1_read_address  (pair1_read_address),
     .weight_read_pass    (weight_read_pass),
@@ -256,6 +258,7 @@
     .advance_north      (advance_north),
     .advance_south      (advance_south),
     .weight_read        (weight_read),
+    .weight_reread      (weight_reread),
     .pair0_read_address (pair0_read_address),
     .pair1_read_address (pair1_read_address),
     .weight_read_pass   (weight_read_pass),
--- a/rtl/fdu_advance.sv	2026-12-26 14:04:25.788868335 +0000
+++ b/rtl/fdu_advance.sv	2026-12-26 14:04:35.190520623 +0000
@@ -39,6 +39,7 @@
 
   // Weight reads
   output logic [1:0]       weight_read,
+  output logic             weight_reread,
   output logic [8:0]       pair0_read_address,
   output logic [8:0]       pair1_read_address,
   output logic             weight_read_pass,
@@ -66,6 +67,7 @@
   logic [2:0][11:0] weight_stage_step;
   logic        weight_read_valid;
   logic        weight_read_first;
+  logic        weight_read_group;
   logic        weight_read_early;
   logic [5:0]  stage3_channel;
   logic        stage3_pass;
@@ -81,6 +83,11 @@
 
   // Weight slot
   logic [3:0]  macro_read;
+  logic        group_slot;
+  logic        idle_slot;
+  logic        early_word;
+  logic        early_rewrite;
+  logic        slot_open;
 
   logic [4:0]  busy_count;
 
@@ -243,17 +250,40 @@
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
+  // address, so the group never uses the word held from before the write. The read comes only from registers
+  // that change at clock edges and writes nothing, so the core reset gate is left off it.
+  assign early_word = early_valid & ~weight_macro[1] & (weight_address == early_address);
+  assign early_rewrite = weight_pending & group_slot & early_word;
+  assign weight_reread = early_rewrite & ~scan_en;
+
   // Read the weight pairs
   // Element 0 of pass 0 uses the held early word while it is valid.
   assign weight_read[0] = advance_north & weight_read_valid & (weight_read_early | (~weight_read_pass & ~(weight_read_first & early_valid)));
   assign weight_read[1] = advance_south & weight_read_valid & weight_read_pass;
 
-  // Weight slot
-  // A pending word goes to its macro in a cycle in which that macro is not read.
+  // Write the pending word into its macro in an open slot
+  // The macro is not read in that cycle, apart from the read of a rewritten early word at the written address.
   always_comb begin
     macro_read = {weight_read[1], weight_read[1], weight_read[0], weight_read[0]};
     weight_write = '0;
-    if (weight_pending && !scan_en && !macro_read[weight_macro]) begin
+    if (weight_pending && slot_open && !scan_en && !macro_read[weight_macro]) begin
       weight_write[weight_macro] = 1'b1;
     end
   end
--- a/rtl/fdu_parser.sv	2026-12-26 14:04:25.789842990 +0000
+++ b/rtl/fdu_parser.sv	2026-12-26 14:04:25.799537224 +0000
@@ -46,7 +46,7 @@
   input  logic        status_busy
 );
 
-  localparam logic [15:0] REVISION = 16'h0001;
+  localparam logic [15:0] REVISION = 16'h0002;
 
   localparam logic [3:0] TYPE_NULL = 4'd0;
   localparam logic [3:0] TYPE_SAMPLE = 4'd1;
--- a/rtl/fdu_weight_store.sv	2026-12-26 14:04:25.790445167 +0000
+++ b/rtl/fdu_weight_store.sv	2026-12-26 14:04:32.711099002 +0000
@@ -9,6 +9,7 @@
   input  logic            advance_north,
   input  logic            advance_south,
   input  logic [1:0]      weight_read,
+  input  logic            weight_reread,
   input  logic [8:0]      pair0_read_address,
   input  logic [8:0]      pair1_read_address,
   input  logic            weight_read_pass,
@@ -37,7 +38,7 @@
   // Close the macros while the core reset is asserted
   // The reset clears the read and write logic between clock edges. Their registers change only at an edge, so
   // the gate is closed before any of them can drive a wrong address, and the macros keep their contents.
-  assign read_enable = weight_read & {2{core_reset_n}};
+  assign read_enable = (weight_read & {2{core_reset_n}}) | {1'b0, weight_reread};
   assign write_enable = weight_write & {4{core_reset_n}};
 
   // Write address replaces the read address in a write slot
@@ -93,7 +94,7 @@
       access_pass <= 1'b0;
       capture_pass <= 1'b0;
     end else if (advance_north) begin
-      access_read_north <= weight_read[0];
+      access_read_north <= weight_read[0] | weight_reread;
       access_pass <= weight_read_pass;
       capture_pass <= access_pass;
     end
@@ -133,6 +134,7 @@
   // Invariants
   for (genvar m = 0; m < 4; m++) begin : g_check
     assert property (@(posedge core_clk) !(weight_write[m] && weight_read[m / 2]));
+    assert property (@(posedge core_clk) !(weight_write[m] && weight_reread) || (m < 2 && weight_address == pair0_read_address));
   end
 
 endmodule
