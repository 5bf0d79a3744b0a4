# ==============================================================================
# a1_change1_ready.patch
# Stepping A1 change 1, ready keeps a lane credit
# ==============================================================================

--- a/rtl/wde_credit_counter.sv
+++ b/rtl/wde_credit_counter.sv
@@ -11,7 +11,8 @@
   input  logic             take,
   input  logic             returned,
   output logic             one_or_more,
-  output logic             two_or_more
+  output logic             two_or_more,
+  output logic             three_or_more
 );
 
   logic [DEPTH-1:0] count;
@@ -30,4 +31,10 @@
   assign one_or_more = count[0];
   assign two_or_more = count[1];
 
+  if (DEPTH > 2) begin : g_three
+    assign three_or_more = count[2];
+  end else begin : g_two
+    assign three_or_more = 1'b0;
+  end
+
 endmodule
--- a/rtl/wde_ready.sv
+++ b/rtl/wde_ready.sv
@@ -37,6 +37,7 @@
   logic [DESTINATIONS-1:0] returned;
   logic [DESTINATIONS-1:0] one_or_more;
   logic [DESTINATIONS-1:0] two_or_more;
+  logic [DESTINATIONS-1:0] three_or_more;
   logic [DESTINATIONS-1:0] keeps_credit;
   logic                    skid_free_next;
   logic                    ready_next;
@@ -60,12 +61,13 @@
     wde_credit_counter #(
       .DEPTH (4)
     ) u_count (
-      .clk         (clk),
-      .reset_n     (reset_top_n),
-      .take        (take[j]),
-      .returned    (returned[j]),
-      .one_or_more (one_or_more[j]),
-      .two_or_more (two_or_more[j])
+      .clk           (clk),
+      .reset_n       (reset_top_n),
+      .take          (take[j]),
+      .returned      (returned[j]),
+      .one_or_more   (one_or_more[j]),
+      .two_or_more   (two_or_more[j]),
+      .three_or_more (three_or_more[j])
     );
   end
 
@@ -73,24 +75,26 @@
   wde_credit_counter #(
     .DEPTH (2)
   ) u_parser_count (
-    .clk         (clk),
-    .reset_n     (reset_top_n),
-    .take        (take[PARSER]),
-    .returned    (returned[PARSER]),
-    .one_or_more (one_or_more[PARSER]),
-    .two_or_more (two_or_more[PARSER])
+    .clk           (clk),
+    .reset_n       (reset_top_n),
+    .take          (take[PARSER]),
+    .returned      (returned[PARSER]),
+    .one_or_more   (one_or_more[PARSER]),
+    .two_or_more   (two_or_more[PARSER]),
+    .three_or_more (three_or_more[PARSER])
   );
 
   assign lane_credit_available = one_or_more[7:0];
 
   // Threshold select
-  // Keep the thermometer flops and this select as they are for the metal-only
-  // change of stepping A1, which moves both inputs of each lane's select one
-  // bit up its count.
+  // Stepping A1 keeps one credit of every lane in reserve by moving both
+  // inputs of each lane's select one bit up its count. The parser keeps a
+  // threshold of one credit.
   always_comb begin
-    for (int d = 0; d < DESTINATIONS; d++) begin
-      keeps_credit[d] = take[d] ? two_or_more[d] : one_or_more[d];
+    for (int j = 0; j < 8; j++) begin
+      keeps_credit[j] = take[j] ? three_or_more[j] : two_or_more[j];
     end
+    keeps_credit[PARSER] = take[PARSER] ? two_or_more[PARSER] : one_or_more[PARSER];
   end
 
   // Ready register
