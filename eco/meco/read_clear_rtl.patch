diff -ruN a/rtl/tsi_regs.sv b/rtl/tsi_regs.sv
--- a/rtl/tsi_regs.sv
+++ b/rtl/tsi_regs.sv
@@ -98,6 +98,8 @@
   logic        write_map_cmd;
   logic        write_mbist;
   logic        write_map_errors;
+  logic        read_map_errors;
+  logic        clear_map_errors;
 
   logic        test_running;
   logic        map_locked;
@@ -427,11 +429,15 @@
   end
 
   // MAP_ERRORS, saturating
+  // A read clears the count in the cycle that loads its response, so a word
+  // counted in that cycle is kept as 1 and the next read returns it.
   assign map_errors_saturated = map_errors == '1;
+  assign read_map_errors = read_valid && read_address == ADDRESS_MAP_ERRORS;
+  assign clear_map_errors = write_map_errors || read_map_errors;
 
   tsi_clock_gate u_map_errors_gate (
     .clk(clk),
-    .enable(write_map_errors || ev_map_error),
+    .enable(clear_map_errors || ev_map_error),
     .test_enable(scan_en),
     .gated_clk(map_errors_clk)
   );
@@ -439,7 +445,7 @@
   always_ff @(posedge map_errors_clk or negedge rst_n) begin
     if (!rst_n) begin
       map_errors <= '0;
-    end else if (write_map_errors) begin
+    end else if (clear_map_errors) begin
       map_errors <= {15'd0, ev_map_error};
     end else begin
       map_errors <= map_errors + {15'd0, ev_map_error && !map_errors_saturated};
@@ -462,7 +468,7 @@
     );
   end
 
-  assign revision[0] = revision_low[0];
+  assign revision[0] = revision_high[0];
   assign revision[1] = revision_low[1];
   assign revision[2] = revision_low[2];
   assign revision[3] = revision_low[3];
