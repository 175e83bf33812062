diff -ruN a/rtl/tsi_core.sv b/rtl/tsi_core.sv
--- a/rtl/tsi_core.sv
+++ b/rtl/tsi_core.sv
@@ -77,6 +77,7 @@
   logic        lane_row_start;
   logic [3:0]  lane_seq;
   logic [3:0]  lane_idle;
+  logic [3:0]  lane_force;
   logic        map_error;
   logic        collision;
   logic        merge_valid;
@@ -448,6 +449,7 @@
     .lane_row_start (lane_row_start),
     .lane_seq       (lane_seq),
     .lane_idle      (lane_idle),
+    .lane_force     (lane_force),
     .map_error      (map_error),
     .collision      (collision)
   );
@@ -461,6 +463,7 @@
     .lane_row_start (lane_row_start),
     .lane_seq       (lane_seq),
     .lane_idle      (lane_idle),
+    .lane_force     (lane_force),
     .out_valid      (merge_valid),
     .out_word       (merge_word)
   );
diff -ruN a/rtl/tsi_lane_merge.sv b/rtl/tsi_lane_merge.sv
--- a/rtl/tsi_lane_merge.sv
+++ b/rtl/tsi_lane_merge.sv
@@ -1,4 +1,5 @@
-// Output word from the four lane bytes, with 0x00 on idle lanes (R6)
+// Output word from the four lane bytes, with 0x00 on idle lanes and 0xFF on
+// forced lanes (R6)
 module tsi_lane_merge (
   input  logic        clk,
   input  logic        rst_n,
@@ -8,6 +9,7 @@
   input  logic        lane_row_start,
   input  logic [3:0]  lane_seq,
   input  logic [3:0]  lane_idle,
+  input  logic [3:0]  lane_force,
   output logic        out_valid,
   output logic [36:0] out_word
 );
@@ -15,7 +17,7 @@
   logic [31:0] merged;
 
   for (genvar lane = 0; lane < 4; lane++) begin : g_lane
-    assign merged[31-8*lane -: 8] = lane_idle[lane] ? 8'h00 : lane_bytes[31-8*lane -: 8];
+    assign merged[31-8*lane -: 8] = lane_force[lane] ? 8'hFF : lane_idle[lane] ? 8'h00 : lane_bytes[31-8*lane -: 8];
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/tsi_read_sched.sv b/rtl/tsi_read_sched.sv
--- a/rtl/tsi_read_sched.sv
+++ b/rtl/tsi_read_sched.sv
@@ -34,6 +34,7 @@
   output logic        lane_row_start,
   output logic [3:0]  lane_seq,
   output logic [3:0]  lane_idle,
+  output logic [3:0]  lane_force,
   output logic        map_error,
   output logic        collision
 );
@@ -98,20 +99,24 @@
   logic [11:0] source [4];
   logic [3:0]  entry_idle;
   logic [3:0]  entry_error;
+  logic [3:0]  entry_force;
   logic        guard_hit;
 
   logic        r3_valid;
   logic        r3_row_start;
   logic [3:0]  r3_seq;
   logic [3:0]  r3_idle;
+  logic [3:0]  r3_force;
   logic        r4_valid;
   logic        r4_row_start;
   logic [3:0]  r4_seq;
   logic [3:0]  r4_idle;
+  logic [3:0]  r4_force;
   logic        r5_valid;
   logic        r5_row_start;
   logic [3:0]  r5_seq;
   logic [3:0]  r5_idle;
+  logic [3:0]  r5_force;
 
   // bank state
   assign seq[0] = bank_seq[3:0];
@@ -258,6 +263,9 @@
   // active entries
   assign entries = map_sel ? map_word1[51:0] : map_word0[51:0];
 
+  // force-AIS flags of entries 0 to 3 in the spare bits
+  assign entry_force = map_sel ? map_word1[55:52] : map_word0[55:52];
+
   for (genvar lane = 0; lane < 4; lane++) begin : g_lane
     assign source[lane] = entries[13*lane +: 12];
     assign entry_error[lane] = source[lane][11:6] == 6'b111111;
@@ -291,6 +299,7 @@
     r3_row_start <= r2_row_start;
     r3_seq <= r2_seq;
     r3_idle <= guard_hit ? 4'b1111 : entry_idle;
+    r3_force <= entry_force;
   end
 
   // delay line to the lane bytes, which leave the copies three cycles
@@ -311,12 +320,15 @@
     r4_row_start <= r3_row_start;
     r4_seq <= r3_seq;
     r4_idle <= r3_idle;
+    r4_force <= r3_force;
     r5_row_start <= r4_row_start;
     r5_seq <= r4_seq;
     r5_idle <= r4_idle;
+    r5_force <= r4_force;
     lane_row_start <= r5_row_start;
     lane_seq <= r5_seq;
     lane_idle <= r5_idle;
+    lane_force <= r5_force;
   end
 
 endmodule
diff -ruN a/rtl/tsi_regs.sv b/rtl/tsi_regs.sv
--- a/rtl/tsi_regs.sv
+++ b/rtl/tsi_regs.sv
@@ -463,7 +463,7 @@
   end
 
   assign revision[0] = revision_low[0];
-  assign revision[1] = revision_low[1];
+  assign revision[1] = revision_high[1];
   assign revision[2] = revision_low[2];
   assign revision[3] = revision_low[3];
   assign revision[4] = revision_low[4];
