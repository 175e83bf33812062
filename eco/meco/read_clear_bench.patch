diff -ruN a/tb/tsi_tb.sv b/tb/tsi_tb.sv
--- a/tb/tsi_tb.sv
+++ b/tb/tsi_tb.sv
@@ -24,7 +24,7 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4E545349;
   // Sources under test: 0 frozen chip, 1 force-AIS ECO, 2 metal-only ECO
-  localparam int LEVEL = 0;
+  localparam int LEVEL = 2;
 
   localparam logic [31:0] CTRL_ENABLE     = 32'h1;
   localparam logic [31:0] CTRL_LAYOUT     = 32'h2;
@@ -1467,6 +1467,68 @@
     compare_case();
   endtask
 
+  // MAP_ERRORS read-and-clear: reads while words are counted, then frames
+  // cut before, at and after the address byte
+  // Words 300 to 699 of map 0 each get one out-of-range entry, so the count
+  // grows by 400 while the map reader crosses them and stands still for the
+  // rest of the row. Every window below opens and closes at word 40 of a
+  // source row, where the reader is several hundred words from that range.
+  task automatic test_read_clear();
+    localparam int FIRST_ERROR_WORD = 300;
+    localparam int ERROR_WORDS = 400;
+    logic [31:0] value;
+    logic [55:0] rx;
+    int          total;
+    int          reads;
+    int          partial;
+
+    start_case("workload", 1'b0);
+    for (int j = FIRST_ERROR_WORD; j < FIRST_ERROR_WORD + ERROR_WORDS; j++)
+      case_map0[j][12:0] = {1'b0, 12'd4032 + 12'(j % 64)};
+    power_up();
+    spi_write(CTRL, CTRL_ENABLE);
+    set_enable(1'b1);
+
+    // Reads while the count grows
+    wait_source(3, 40);
+    spi_write(MAP_ERRORS, 32'h0);
+    total = 0;
+    reads = 0;
+    partial = 0;
+    while (src_row < 9) begin
+      spi_read(MAP_ERRORS, value);
+      total += int'(value);
+      reads++;
+      if (value != 0 && value != ERROR_WORDS)
+        partial++;
+    end
+    wait_source(10, 40);
+    spi_read(MAP_ERRORS, value);
+    total += int'(value);
+    reads++;
+    $display("note: %0d reads of MAP_ERRORS, %0d of them with part of a row's count", reads, partial);
+    check(partial >= 4, $sformatf("%0d reads landed while map words were counted", partial));
+    check(total == 7 * ERROR_WORDS,
+          $sformatf("the reads over rows 2 to 8 sum to %0d, with %0d words counted", total, 7 * ERROR_WORDS));
+
+    // Frames cut at bit 16 and at bit 40 lose the row counted before them
+    wait_source(11, 40);
+    spi_frame(16, {8'h03, MAP_ERRORS, 40'h0}, rx);
+    read_check("MAP_ERRORS after a read cut at bit 16", MAP_ERRORS, 32'h0);
+    wait_source(12, 40);
+    spi_frame(40, {8'h03, MAP_ERRORS, 40'h0}, rx);
+    check(rx[31:16] === 16'h0, $sformatf("MAP_ERRORS bits 31:16 of the frame cut at bit 40: 0x%04x", rx[31:16]));
+    read_check("MAP_ERRORS after a read cut at bit 40", MAP_ERRORS, 32'h0);
+
+    // A frame cut before the address byte clears nothing
+    wait_source(13, 40);
+    spi_frame(12, {8'h03, MAP_ERRORS, 40'h0}, rx);
+    read_check("MAP_ERRORS after a read cut at bit 12 keeps row 11", MAP_ERRORS, ERROR_WORDS);
+    wait_source(14, 40);
+    read_check("MAP_ERRORS counts row 12 alone", MAP_ERRORS, ERROR_WORDS);
+    read_check("ALARM.MAP_ERROR set by the counted words", ALARM, ALARM_MAP_ERROR, ALARM_MAP_ERROR);
+  endtask
+
   // Starved locked slot, then a full ingress store, each with its recovery
   task automatic test_stores();
     int cut_row;
@@ -1693,6 +1755,7 @@
       "testmode":  watchdog_us = 20.0;
       "release":   watchdog_us = 200.0;
       "testreset": watchdog_us = 200.0;
+      "read_clear": watchdog_us = 300.0;
       default:     watchdog_us = 1.0;
     endcase
     $display("note: test %s", test_name);
@@ -1708,6 +1771,7 @@
       "testmode":  test_testmode();
       "release":   test_release();
       "testreset": test_testreset();
+      "read_clear": test_read_clear();
       default:     check(1'b0, {"unknown test ", test_name});
     endcase
     finish_run();
