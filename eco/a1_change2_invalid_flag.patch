# ==============================================================================
# a1_change2_invalid_flag.patch
# Stepping A1 change 2, sticky invalid-code flag
# ==============================================================================

--- a/rtl/wde_decoder.sv
+++ b/rtl/wde_decoder.sv
@@ -34,7 +34,8 @@
   input  logic [SYMBOL_BITS-1:0]                  table_index,
   input  logic [TABLE_BITS-1:0]                   table_data,
 
-  output logic [7:0]                              value
+  output logic [7:0]                              value,
+  output logic                                    invalid_code
 );
 
   // ==========================================================================
@@ -161,6 +162,11 @@
   assign index       = code + selected_offset;
   assign read_enable = take_late & ~no_match_late;
 
+  // Invalid code
+  // The flag takes the registered copies of "takes a symbol" and "no match",
+  // so that it adds no load to the decode loop.
+  assign invalid_code = take_late & no_match_late;
+
   // ==========================================================================
   // Value table read and byte select (t+2)
   // ==========================================================================
--- a/rtl/wde_lane.sv
+++ b/rtl/wde_lane.sv
@@ -256,6 +256,7 @@
   logic [DECODERS-1:0][STREAM_WORD_BITS-1:0] refill_word;
   logic [DECODERS-1:0]                       stream_empty;
   logic [DECODERS-1:0][7:0]                  value;
+  logic [DECODERS-1:0]                       invalid_code;
 
   for (genvar d = 0; d < DECODERS; d++) begin : g_decoder
     wde_buffer_control u_buffer_control (
@@ -291,7 +292,8 @@
       .table_write  (table_write),
       .table_index  (table_index),
       .table_data   (table_data),
-      .value        (value[d])
+      .value        (value[d]),
+      .invalid_code (invalid_code[d])
     );
   end
 
@@ -361,15 +363,16 @@
              && (&stream_empty) && decoders_empty && !step_late && !row_busy;
 
   wde_status u_status (
-    .clk         (clk),
-    .reset       (reset),
-    .enabled     (enabled),
-    .mismatch    (mismatch),
-    .idle        (idle),
-    .row_valid   (row_valid),
-    .row_tag     (row_tag),
-    .row_job_end (row_job_end),
-    .lane_status (lane_status)
+    .clk          (clk),
+    .reset        (reset),
+    .enabled      (enabled),
+    .mismatch     (mismatch),
+    .idle         (idle),
+    .invalid_code (|invalid_code),
+    .row_valid    (row_valid),
+    .row_tag      (row_tag),
+    .row_job_end  (row_job_end),
+    .lane_status  (lane_status)
   );
 
   // ==========================================================================
--- a/rtl/wde_status.sv
+++ b/rtl/wde_status.sv
@@ -9,6 +9,7 @@
   input  logic        enabled,
   input  logic        mismatch,
   input  logic        idle,
+  input  logic        invalid_code,
   input  logic        row_valid,
   input  logic [3:0]  row_tag,
   input  logic        row_job_end,
@@ -18,6 +19,7 @@
   logic       status_enabled;
   logic       status_mismatch;
   logic       status_idle;
+  logic       invalid_flag;
   logic [3:0] last_tag;
   logic [7:0] jobs;
 
@@ -26,12 +28,16 @@
       status_enabled  <= 1'b0;
       status_mismatch <= 1'b0;
       status_idle     <= 1'b0;
+      invalid_flag    <= 1'b0;
       last_tag        <= '0;
       jobs            <= '0;
     end else begin
       status_enabled  <= enabled;
       status_mismatch <= mismatch;
       status_idle     <= idle;
+      if (invalid_code) begin
+        invalid_flag <= 1'b1;
+      end
       if (row_valid) begin
         last_tag <= row_tag;
       end
@@ -41,8 +47,6 @@
     end
   end
 
-  // Bit 3 is reserved in stepping A0 and comes from a tie cell, because
-  // the metal-only change of stepping A1 connects its flag there.
-  assign lane_status = {jobs, last_tag, 1'b0, status_idle, status_mismatch, status_enabled};
+  assign lane_status = {jobs, last_tag, invalid_flag, status_idle, status_mismatch, status_enabled};
 
 endmodule
