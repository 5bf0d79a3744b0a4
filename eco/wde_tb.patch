# ==============================================================================
# wde_tb.patch
# Stepping A1 checks in the testbench
# ==============================================================================
--- a/tb/wde_tb.sv
+++ b/tb/wde_tb.sv
@@ -27,6 +27,8 @@
   localparam int KIND_HOLD = 4;
   localparam int KIND_RANDOM = 5;
   localparam int KIND_COVER = 6;
+  localparam int KIND_PROBE = 7;
+  localparam int KIND_DMA = 8;
   localparam int KIND_REACTIVE = 9;
 
   localparam int RESET_MID = 1;
@@ -35,6 +37,15 @@
   localparam int BEAT_TIGHT = 1;
   localparam int COVER_CHECK = 1;
   localparam int CASE_BASE = 20;
+  localparam int COVER_CREDITS = 26;
+  localparam int COVER_FLAG_SET = 27;
+  localparam int COVER_FLAG_CLEAR = 28;
+  localparam int DMA_LATE_READY = 1;
+
+  // A probe passes once the input has held a beat this long. It is far below
+  // the decode time of the probe's zero runs.
+  localparam int PROBE_STALL = 48;
+  localparam int PROBE_WRITES = 8;
 
   localparam int REACTIVE_MEASURE = 1;
   localparam int REACTIVE_SPACING = 4;
@@ -264,6 +275,9 @@
   int mismatch_replies = 0;
   logic [16:0] header_counts = '0;
   int packet_then_lane = 0;
+  int probe_passes = 0;
+  int flag_set_count [LANES];
+  int flag_clear_count [LANES];
   bit last_accept_packet_end = 1'b0;
   bit measured = 1'b0;
   bit measure_passed = 1'b0;
@@ -278,10 +292,30 @@
   int cover_flag [32];
   int cover_mismatch [32];
   int cover_packet [32];
+  int cover_probe [32];
+  int cover_flag_set [32][LANES];
+  int cover_flag_clear [32][LANES];
   int cover_delivered [32][LANES];
   bit cover_begun [32];
   bit cover_hit [32];
 
+  // DMA that answers ready a cycle later
+  bit dma_late = 1'b0;
+  bit dma_late_forced = 1'b0;
+  bit ready_now = 1'b0;
+  bit ready_before = 1'b0;
+
+  // credit probe
+  bit probe_armed = 1'b0;
+  int probe_lane = 0;
+  int probe_expected = 0;
+  int probe_count = 0;
+  int probe_stall = 0;
+  bit probe_writes = 1'b0;
+
+  // invalid-code flags seen set in this epoch
+  bit flag_seen [LANES];
+
   // reactive DMA
   bit reactive_late = 1'b0;
   int reactive_phases = 0;
@@ -329,6 +363,9 @@
 
   function automatic string cover_name(int number);
     if (number < CASE_BASE) return $sformatf("finding%0d", number);
+    if (number == COVER_CREDITS) return "credits";
+    if (number == COVER_FLAG_SET) return "flag_set";
+    if (number == COVER_FLAG_CLEAR) return "flag_clear";
     return $sformatf("case%0d", number - CASE_BASE);
   endfunction
 
@@ -348,6 +385,10 @@
 
   task automatic monitor();
 
+    // ready as the late DMA sees it
+    ready_before = ready_now;
+    ready_now = s_axis_tready;
+
     // reset rules
     if (checking && (in_reset || reset_window(cycle))) begin
       if (s_axis_tready) fail("s_axis_tready high in reset window");
@@ -498,6 +539,7 @@
                      m_axis_status_tdata, status_value(status_pointer), status_mask(status_pointer)));
     if (m_axis_status_tlast != (reply_word == REPLY_WORDS - 1))
       fail($sformatf("status word %0d with tlast %0b", reply_word, m_axis_status_tlast));
+    if (reply_word < 4) check_flags(m_axis_status_tdata);
     status_pointer++;
     progress_cycle = cycle;
     reply_word++;
@@ -507,6 +549,18 @@
     end
   endtask
 
+  // The invalid-code flag of stepping A1 is cleared by a reset alone, so once
+  // seen set it must stay set in every later reply of the epoch.
+  task automatic check_flags(logic [31:0] data);
+    for (int half = 0; half < 2; half++) begin
+      int lane;
+      lane = 2 * reply_word + half;
+      if (flag_seen[lane] && !data[16*half + 3])
+        fail($sformatf("lane %0d invalid-code flag cleared without a reset", lane));
+      if (data[16*half + 3]) flag_seen[lane] = 1'b1;
+    end
+  endtask
+
   // cover evidence from a reply that matched
   task automatic note_reply(int first);
     bit all_flags;
@@ -521,6 +575,8 @@
         value = status_value(first + word)[16*half +: 16];
         if (!mask[3]) all_flags = 1'b0;
         if (mask[1:0] == 2'b11 && value[1:0] == 2'b11) mismatch = 1'b1;
+        if (mask[3] && value[3]) flag_set_count[2*word + half]++;
+        if (mask[3] && !value[3]) flag_clear_count[2*word + half]++;
       end
     end
     if (all_flags) flag_replies++;
@@ -577,6 +633,11 @@
       repeat (idle) step();
     end
 
+    // the late DMA presents a new beat only after a cycle with ready high
+    if (dma_late && !s_axis_tvalid) begin
+      while (!ready_before) step();
+    end
+
     // same-lane bursts
     if (dest < LANES && dest == last_accept_dest && last_accept_cycle == cycle - 1) begin
       run_length++;
@@ -593,6 +654,7 @@
     waited = 0;
     while (!s_axis_tready) begin
       if (run_length >= 3) run_stalled = 1'b1;
+      if (probe_armed) probe_stalled();
       if (hold_armed) hold_input_stalls++;
       step();
       waited++;
@@ -610,6 +672,7 @@
     last_accept_packet_end = dest == 8 && s_axis_tlast;
     if (dest < LANES && run_length >= 2) burst_short++;
     if (dest < LANES && run_length == 4 && run_stalled) burst_long++;
+    if (probe_armed) probe_accepted(dest);
     last_accept_cycle = cycle;
     last_accept_dest = dest;
     step();
@@ -617,6 +680,55 @@
     presented_last_cycle = 1'b0;
   endtask
 
+  // ===========================================================================
+  // Credit probe
+  // ===========================================================================
+
+  // A lane that frees no slot takes a known number of beats, and then the
+  // input must hold the next beat, whatever its lane. Below that number the
+  // input must not stall at all, because the probe spaces the lane's beats so
+  // that each returns its credit before the next one. A probe with writes
+  // among its beats allows the short stalls of the parser's writes.
+  task automatic do_probe(int entry);
+    end_probe();
+    probe_armed = 1'b1;
+    probe_lane = entry_field(entry, 1) & 7;
+    probe_writes = (entry_field(entry, 1) & PROBE_WRITES) != 0;
+    probe_expected = entry_field(entry, 2);
+    probe_count = 0;
+    probe_stall = 0;
+  endtask
+
+  task automatic probe_stalled();
+    probe_stall++;
+    if (probe_count < probe_expected && (!probe_writes || probe_stall == PROBE_STALL)) begin
+      fail($sformatf("lane %0d probe: input stalled with %0d of %0d beats taken", probe_lane,
+                     probe_count, probe_expected));
+      probe_armed = 1'b0;
+    end else if (probe_stall == PROBE_STALL) begin
+      $display("PROBE lane %0d: input held after %0d beats", probe_lane, probe_count);
+      probe_passes++;
+      probe_armed = 1'b0;
+    end
+  endtask
+
+  task automatic probe_accepted(int dest);
+    probe_stall = 0;
+    if (dest != probe_lane) return;
+    probe_count++;
+    if (probe_count > probe_expected) begin
+      fail($sformatf("lane %0d probe: beat %0d taken, only %0d fit above the credit reserve",
+                     probe_lane, probe_count, probe_expected));
+      probe_armed = 1'b0;
+    end
+  endtask
+
+  task automatic end_probe();
+    if (probe_armed)
+      fail($sformatf("lane %0d probe: input never held after %0d beats", probe_lane, probe_count));
+    probe_armed = 1'b0;
+  endtask
+
   task automatic idle(int cycles);
     s_axis_tvalid = 1'b0;
     repeat (cycles) step();
@@ -634,6 +746,8 @@
     flags = entry_field(entry, 1);
     mid = (flags & RESET_MID) != 0;
 
+    end_probe();
+
     // the ending epoch must be complete unless the reset cuts it
     ended_epoch = checking ? epoch : -1;
     ended_status = status_pointer;
@@ -688,6 +802,7 @@
     status_was_stalled = 1'b0;
     hold_request = 0;
     hold_armed = 1'b0;
+    for (int lane = 0; lane < lane_total; lane++) flag_seen[lane] = 1'b0;
     epoch++;
   endtask
 
@@ -711,6 +826,7 @@
 
   task automatic do_barrier(int entry);
     int waited;
+    end_probe();
     s_axis_tvalid = 1'b0;
     progress_cycle = cycle;
     while (!barrier_met(barriers)) begin
@@ -763,6 +879,11 @@
       cover_flag[number] = flag_replies;
       cover_mismatch[number] = mismatch_replies;
       cover_packet[number] = packet_then_lane;
+      cover_probe[number] = probe_passes;
+      for (int lane = 0; lane < lane_total; lane++) begin
+        cover_flag_set[number][lane] = flag_set_count[lane];
+        cover_flag_clear[number][lane] = flag_clear_count[lane];
+      end
       if (number == 12) header_counts = '0;
       for (int lane = 0; lane < lane_total; lane++) cover_delivered[number][lane] = delivered[lane];
       return;
@@ -776,6 +897,11 @@
         hit &= measure_passed;
       end
       16, CASE_BASE + 5: hit &= mismatch_replies > cover_mismatch[number];
+      COVER_CREDITS: hit &= probe_passes > cover_probe[number];
+      COVER_FLAG_SET: for (int lane = 0; lane < lane_total; lane++)
+        hit &= flag_set_count[lane] > cover_flag_set[number][lane];
+      COVER_FLAG_CLEAR: for (int lane = 0; lane < lane_total; lane++)
+        hit &= flag_clear_count[lane] > cover_flag_clear[number][lane];
       17, CASE_BASE + 3: hit &= held_replies > cover_held[number];
       11: hit &= packet_then_lane > cover_packet[number];
       12: hit &= header_counts[16:1] == 16'hFFFF;
@@ -1016,6 +1142,7 @@
 
   initial begin
     int seed;
+    string dma_name;
     for (int index = 0; index < 16; index++) parameters[index] = '0;
     for (int lane = 0; lane < lane_total; lane++) begin
       lane_row_count[lane] = 0;
@@ -1029,10 +1156,23 @@
       cover_begun[number] = 1'b0;
       cover_hit[number] = 1'b0;
     end
+    for (int lane = 0; lane < lane_total; lane++) begin
+      flag_seen[lane] = 1'b0;
+      flag_set_count[lane] = 0;
+      flag_clear_count[lane] = 0;
+    end
 
     // plusargs and files
     if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if ($value$plusargs("dma=%s", dma_name)) begin
+      if (dma_name != "late") begin
+        fail($sformatf("unknown DMA model %s", dma_name));
+        abort = 1'b1;
+      end
+      dma_late_forced = 1'b1;
+      dma_late = 1'b1;
+    end
     reactive_late = $test$plusargs("dma=late");
     random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
     if (random_state == 0) random_state = 1;
@@ -1077,6 +1217,8 @@
         KIND_HOLD: hold_request = entry_field(entry, 2);
         KIND_RANDOM: do_random(entry);
         KIND_COVER: do_cover(entry);
+        KIND_PROBE: do_probe(entry);
+        KIND_DMA: dma_late = dma_late_forced || entry_field(entry, 2) == DMA_LATE_READY;
         KIND_REACTIVE: begin
           do_reactive(entry);
           entry = phase_last;
@@ -1092,6 +1234,7 @@
   end
 
   task automatic do_final();
+    end_probe();
     progress_cycle = cycle;
     while (!barrier_met(1 << 30) && cycle - progress_cycle < STALL_LIMIT) step();
     idle(64);
