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
   logic [DESTINATIONS-1:0] keeps_if_take;
   logic [DESTINATIONS-1:0] keeps_credit;
   logic                    skid_free_next;
@@ -61,12 +62,13 @@
     wde_credit_counter #(
       .DEPTH (wde_pkg::LINK_SLOTS)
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
 
@@ -74,12 +76,13 @@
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
@@ -88,14 +91,16 @@
   // A credit returned in the cycle of a beat for the same destination counts
   // at once, so that a lane at its threshold takes a beat in each cycle that
   // returns one. The take selects last, because it follows the late stream
-  // inputs. Keep the thermometer flops and these selects as they are for the
-  // metal-only change of stepping A1, which moves each count input of a
-  // lane's selects one bit up its count.
+  // inputs. Stepping A1 keeps one credit of every lane in reserve by moving
+  // each count input of a lane's selects one bit up its count. The parser
+  // keeps a threshold of one credit.
   always_comb begin
-    for (int d = 0; d < DESTINATIONS; d++) begin
-      keeps_if_take[d] = returned[d] ? one_or_more[d] : two_or_more[d];
-      keeps_credit[d]  = take[d] ? keeps_if_take[d] : one_or_more[d];
+    for (int j = 0; j < 8; j++) begin
+      keeps_if_take[j] = returned[j] ? two_or_more[j] : three_or_more[j];
+      keeps_credit[j]  = take[j] ? keeps_if_take[j] : two_or_more[j];
     end
+    keeps_if_take[PARSER] = returned[PARSER] ? one_or_more[PARSER] : two_or_more[PARSER];
+    keeps_credit[PARSER]  = take[PARSER] ? keeps_if_take[PARSER] : one_or_more[PARSER];
   end
 
   // Ready register
