Release 1.2: every clock gate's test enable comes from scan_en, at both levels.
The units that hold gates (collector, histogram, spine stages) take scan_en in
place of test_mode. test_mode keeps its pins, which nothing reads any more.
make eco-rtl applies this patch (patch -p1) to a copy of rtl/ in build/eco/src.

diff -ruN a/rtl/lku.sv b/rtl/lku.sv
--- a/rtl/lku.sv
+++ b/rtl/lku.sv
@@ -30,6 +30,10 @@
     // Head logic leaves reset one cycle after the tiles of the last column
     localparam int HEAD_RESET_STAGES = COLUMNS + 2;
 
+    // The clock gates' test enable is scan_en, which opens them in shift
+    // only. test_mode goes to the tiles' pins alone, where nothing reads it:
+    // it keeps its pins, since the pins are frozen.
+
     // The top's own chains are stitched after synthesis
     assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;
 
@@ -107,7 +111,7 @@
     lku_histogram u_histogram (
         .clk          (clk),
         .reset_n      (head_reset_n),
-        .test_mode    (test_mode),
+        .scan_en      (scan_en),
         .op_accept    (op_accept),
         .op_kind      (op_kind),
         .op_index     (op_index),
@@ -160,7 +164,7 @@
     lku_collector u_collector (
         .clk           (clk),
         .reset_n       (head_reset_n),
-        .test_mode     (test_mode),
+        .scan_en       (scan_en),
         .window_push   (window_push),
         .window_entry  (window_entry),
         .window_ready  (window_ready),
@@ -195,7 +199,7 @@
         .COLUMN (0)
     ) u_spine_0 (
         .clk              (clk),
-        .test_mode        (test_mode),
+        .scan_en          (scan_en),
         .reset_west_n     (reset_sync_n),
         .reset_n          (column_reset_n[0]),
         .row_data_west    (dealer_row_data),
@@ -230,7 +234,7 @@
         .COLUMN (1)
     ) u_spine_1 (
         .clk              (clk),
-        .test_mode        (test_mode),
+        .scan_en          (scan_en),
         .reset_west_n     (column_reset_n[0]),
         .reset_n          (column_reset_n[1]),
         .row_data_west    (column_row_data[0]),
@@ -265,7 +269,7 @@
         .COLUMN (2)
     ) u_spine_2 (
         .clk              (clk),
-        .test_mode        (test_mode),
+        .scan_en          (scan_en),
         .reset_west_n     (column_reset_n[1]),
         .reset_n          (column_reset_n[2]),
         .row_data_west    (column_row_data[1]),
@@ -300,7 +304,7 @@
         .COLUMN (3)
     ) u_spine_3 (
         .clk              (clk),
-        .test_mode        (test_mode),
+        .scan_en          (scan_en),
         .reset_west_n     (column_reset_n[2]),
         .reset_n          (column_reset_n[3]),
         .row_data_west    (column_row_data[2]),
diff -ruN a/rtl/lku_collector.sv b/rtl/lku_collector.sv
--- a/rtl/lku_collector.sv
+++ b/rtl/lku_collector.sv
@@ -7,7 +7,7 @@
 (
     input  logic                         clk,
     input  logic                         reset_n,
-    input  logic                         test_mode,
+    input  logic                         scan_en,
 
     input  logic                         window_push,
     input  logic [WINDOW_ENTRY_BITS-1:0] window_entry,
@@ -196,7 +196,7 @@
     lku_clock_gate u_clock_gate (
         .clk         (clk),
         .enable      (enable || !reset_n),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (gated_clk)
     );
 
diff -ruN a/rtl/lku_histogram.sv b/rtl/lku_histogram.sv
--- a/rtl/lku_histogram.sv
+++ b/rtl/lku_histogram.sv
@@ -7,7 +7,7 @@
 (
     input  logic        clk,
     input  logic        reset_n,
-    input  logic        test_mode,
+    input  logic        scan_en,
 
     input  logic        op_accept,
     input  logic [2:0]  op_kind,
@@ -107,7 +107,7 @@
     lku_clock_gate u_clock_gate (
         .clk         (clk),
         .enable      (enable || !reset_n),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (gated_clk)
     );
 
diff -ruN a/rtl/lku_spine_stage.sv b/rtl/lku_spine_stage.sv
--- a/rtl/lku_spine_stage.sv
+++ b/rtl/lku_spine_stage.sv
@@ -8,7 +8,7 @@
     parameter int COLUMN = 0
 ) (
     input  logic             clk,
-    input  logic             test_mode,
+    input  logic             scan_en,
 
     input  logic             reset_west_n,
     output logic             reset_n,
@@ -89,7 +89,7 @@
     lku_clock_gate u_row_gate (
         .clk         (clk),
         .enable      ((|(row_valid_west & REACHED)) || !reset_n),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (row_clk)
     );
 
@@ -133,7 +133,7 @@
     lku_clock_gate u_term_gate (
         .clk         (clk),
         .enable      (south_expected || north_expected || term_valid_east || !reset_n),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (term_clk)
     );
 
diff -ruN a/rtl/lku_tile.sv b/rtl/lku_tile.sv
--- a/rtl/lku_tile.sv
+++ b/rtl/lku_tile.sv
@@ -67,6 +67,9 @@
     // The row gate's latch samples the row_valid pin, so the beat fields
     // are clocked only in the cycle of a beat. No flop behind it has a
     // reset.
+    // Each gate's test enable is scan_en, which opens it in shift only, so
+    // that in a capture cycle each gate follows its own enable. test_mode
+    // is read by nothing: it keeps its pin, since the pins are frozen.
     logic datapath_enable;
     logic challenge_enable;
     logic input_enable;
@@ -83,35 +86,35 @@
     lku_clock_gate u_row_gate (
         .clk         (clk),
         .enable      (row_valid),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (row_clk)
     );
 
     lku_clock_gate u_input_gate (
         .clk         (clk),
         .enable      (input_enable),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (input_clk)
     );
 
     lku_clock_gate u_output_gate (
         .clk         (clk),
         .enable      (output_enable),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (output_clk)
     );
 
     lku_clock_gate u_datapath_gate (
         .clk         (clk),
         .enable      (datapath_enable),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (datapath_clk)
     );
 
     lku_clock_gate u_challenge_gate (
         .clk         (clk),
         .enable      (challenge_enable),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (challenge_clk)
     );
 
