// =============================================================================
// wde_tb.sv
// Self-checking testbench of wde_top
// =============================================================================

`timescale 1ns/1ps

module wde_tb;

  localparam int LANES = 8;
  localparam int MAX_ENTRIES = 8192;
  localparam int MAX_ROWS = 32768;
  localparam int MAX_LANE_ROWS = 8192;
  localparam int MAX_STATUS = 1024;
  localparam int ENTRY_TOKENS = 8;
  localparam int ROW_TOKENS = 9;
  localparam int STATUS_TOKENS = 5;
  localparam int REPLY_WORDS = 6;
  localparam int MAX_ERRORS = 20;
  localparam int STALL_LIMIT = 20000;

  // entry kinds
  localparam int KIND_BEAT = 0;
  localparam int KIND_GAP = 1;
  localparam int KIND_BARRIER = 2;
  localparam int KIND_RESET = 3;
  localparam int KIND_HOLD = 4;
  localparam int KIND_RANDOM = 5;
  localparam int KIND_COVER = 6;
  localparam int KIND_REACTIVE = 9;

  localparam int RESET_MID = 1;
  localparam int RESET_ACCESS_DURING = 2;
  localparam int RESET_ACCESS_AFTER = 4;
  localparam int BEAT_TIGHT = 1;
  localparam int COVER_CHECK = 1;
  localparam int CASE_BASE = 20;

  localparam int REACTIVE_MEASURE = 1;
  localparam int REACTIVE_SPACING = 4;

  // The window of a measured reactive phase opens once every lane has
  // delivered this many rows of the phase, because the lanes fill their first
  // header beats through one port and lose cycles while they do.
  localparam int SUSTAINED_SKIP = 96;
  localparam real SUSTAINED_FLOOR = 127.9;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic            clk = 1'b0;
  logic            rst_n = 1'b1;
  logic            scan_en = 1'b0;
  logic [159:0]    scan_in = '0;
  logic [159:0]    scan_out;
  logic [511:0]    s_axis_tdata = '0;
  logic [63:0]     s_axis_tkeep = '0;
  logic [31:0]     s_axis_tuser = '0;
  logic [3:0]      s_axis_tdest = '0;
  logic            s_axis_tlast = 1'b0;
  logic            s_axis_tvalid = 1'b0;
  logic            s_axis_tready;
  logic [31:0]     m_axis_status_tdata;
  logic            m_axis_status_tvalid;
  logic            m_axis_status_tlast;
  logic            m_axis_status_tready = 1'b0;
  logic [2047:0]   east_row;
  logic [7:0]      east_valid;
  logic [31:0]     east_tag;
  logic [127:0]    east_scale;

  wde_top dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tkeep         (s_axis_tkeep),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tdest         (s_axis_tdest),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .m_axis_status_tdata  (m_axis_status_tdata),
    .m_axis_status_tvalid (m_axis_status_tvalid),
    .m_axis_status_tlast  (m_axis_status_tlast),
    .m_axis_status_tready (m_axis_status_tready),
    .east_row             (east_row),
    .east_valid           (east_valid),
    .east_tag             (east_tag),
    .east_scale           (east_scale)
  );

  // ===========================================================================
  // Clock
  // ===========================================================================

  real period_ns = 1.111;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [511:0] entry_memory [0:ENTRY_TOKENS*MAX_ENTRIES-1];
  logic [255:0] row_memory [0:ROW_TOKENS*MAX_ROWS-1];
  logic [31:0]  status_memory [0:STATUS_TOKENS*MAX_STATUS-1];
  logic [31:0]  parameters [0:15];

  string test_name;
  string folder;
  int    entry_count;
  int    row_count;
  int    status_count;
  logic [31:0] finding_covers;
  logic [31:0] case_covers;
  int    gap_percent;
  int    status_percent;
  int    cycle_limit = 0;
  int    measure_rows;

  function automatic int entry_field(int entry, int field);
    return int'(entry_memory[ENTRY_TOKENS*entry + field][31:0]);
  endfunction

  // expected rows by lane
  int lane_rows [LANES][MAX_LANE_ROWS];
  int lane_row_count [LANES];

  function automatic int row_lane(int row);
    return int'(row_memory[ROW_TOKENS*row][3:0]);
  endfunction
  function automatic int row_epoch(int row);
    return int'(row_memory[ROW_TOKENS*row + 1][15:0]);
  endfunction
  function automatic int row_phase(int row);
    return int'(row_memory[ROW_TOKENS*row + 2][15:0]);
  endfunction
  function automatic bit row_droppable(int row);
    return row_memory[ROW_TOKENS*row + 3][0];
  endfunction
  function automatic int row_cycles(int row);
    return int'(row_memory[ROW_TOKENS*row + 4][7:0]);
  endfunction
  function automatic logic [3:0] row_tag(int row);
    return row_memory[ROW_TOKENS*row + 5][3:0];
  endfunction
  function automatic logic [15:0] row_scale(int row);
    return row_memory[ROW_TOKENS*row + 6][15:0];
  endfunction
  function automatic logic [255:0] row_data(int row);
    return row_memory[ROW_TOKENS*row + 7];
  endfunction
  function automatic int row_repeat(int row);
    return int'(row_memory[ROW_TOKENS*row + 8][15:0]);
  endfunction

  function automatic int status_epoch(int word);
    return int'(status_memory[STATUS_TOKENS*word]);
  endfunction
  function automatic bit status_droppable(int word);
    return status_memory[STATUS_TOKENS*word + 1][0];
  endfunction
  function automatic int status_phase(int word);
    return int'(status_memory[STATUS_TOKENS*word + 2]);
  endfunction
  function automatic logic [31:0] status_mask(int word);
    return status_memory[STATUS_TOKENS*word + 3];
  endfunction
  function automatic logic [31:0] status_value(int word);
    return status_memory[STATUS_TOKENS*word + 4];
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // ===========================================================================
  // Bench state
  // ===========================================================================

  int cycle = 0;
  int errors = 0;
  int progress_cycle = 0;
  bit abort = 1'b0;

  // Lane loops run to this variable rather than to LANES, because Verilator
  // unrolls constant loops and the bench then takes minutes to compile.
  int lane_total = LANES;
  bit checking = 1'b0;
  int epoch = 0;
  int barriers = 0;

  // reset window of the last reset
  int reset_low_cycle = -100;
  int reset_high_cycle = -100;
  bit in_reset = 1'b0;

  // position in the epoch that the last reset ended, for cycle a+1
  int ended_epoch = -1;
  int ended_pointer [LANES];
  int ended_status = 0;

  // rows
  int lane_pointer [LANES];
  int lane_repeat [LANES];
  int last_row_cycle [LANES];
  bit last_row_valid [LANES];
  int delivered [LANES];
  int row_cycle [LANES][MAX_LANE_ROWS];
  logic [255:0] held_row [LANES];
  logic [3:0]   held_tag [LANES];
  logic [15:0]  held_scale [LANES];
  bit held_known = 1'b0;

  // status replies
  int  status_pointer = 0;
  int  reply_word = 0;
  bit  status_was_stalled = 1'b0;
  logic [31:0] stalled_data;
  logic        stalled_last;
  int  hold_request = 0;
  bit  hold_armed = 1'b0;
  int  hold_left = 0;
  int  held_cycles = 0;
  int  hold_input_stalls = 0;

  // input side
  int  last_accept_cycle = -100;
  int  last_accept_dest = -1;
  int  run_length = 0;
  bit  run_stalled = 1'b0;
  bit  presented_last_cycle = 1'b0;

  // cover evidence, counted over the run
  int burst_long = 0;
  int burst_short = 0;
  int reset_quiet_minimum = 0;
  int reset_mid_minimum = 0;
  int access_after = 0;
  int held_replies = 0;
  int flag_replies = 0;
  int mismatch_replies = 0;
  logic [16:0] header_counts = '0;
  int packet_then_lane = 0;
  bit last_accept_packet_end = 1'b0;
  bit measured = 1'b0;
  bit measure_passed = 1'b0;

  int cover_errors [32];
  int cover_burst_long [32];
  int cover_burst_short [32];
  int cover_quiet [32];
  int cover_mid [32];
  int cover_access [32];
  int cover_held [32];
  int cover_flag [32];
  int cover_mismatch [32];
  int cover_packet [32];
  int cover_delivered [32][LANES];
  bit cover_begun [32];
  bit cover_hit [32];

  // reactive DMA
  bit reactive_late = 1'b0;
  int reactive_phases = 0;
  int sustained_phases = 0;
  real sustained_lowest = 0.0;
  int lane_queue [LANES][$];
  int lane_gate [LANES][$];
  int lane_through [LANES][$];
  int queue_head [LANES];
  int last_sent [LANES];
  int sent_through [LANES];
  int phase_base [LANES];
  int phase_noted [LANES];
  int phase_row_cycle [LANES][MAX_LANE_ROWS];
  int phase_last = 0;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    int missing;
    missing = 0;
    for (int number = 1; number < 32; number++) begin
      bit wanted;
      wanted = (number < CASE_BASE) ? finding_covers[number] : case_covers[number - CASE_BASE];
      if (wanted && !cover_hit[number]) begin
        $display("ERROR cover %s not hit", cover_name(number));
        missing++;
      end
    end
    if (errors == 0 && missing == 0) begin
      $display("cycles %0d, rows %0d, status words %0d", cycle, row_count, status_pointer);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, %0d covers missing)", errors, missing);
    end
    $finish;
  endtask

  function automatic string cover_name(int number);
    if (number < CASE_BASE) return $sformatf("finding%0d", number);
    return $sformatf("case%0d", number - CASE_BASE);
  endfunction

  // ===========================================================================
  // Monitor: called once a cycle, after the falling edge
  // ===========================================================================

  function automatic bit reset_window(int at);
    return at >= reset_low_cycle + 1 && at <= reset_high_cycle + 2;
  endfunction

  // Outputs behind the top's reset register still show the epoch that the
  // reset ends in cycle a+1, so they are judged against it there.
  function automatic bit late_cycle(int at);
    return at == reset_low_cycle + 1;
  endfunction

  task automatic monitor();

    // reset rules
    if (checking && (in_reset || reset_window(cycle))) begin
      if (s_axis_tready) fail("s_axis_tready high in reset window");
      if (!late_cycle(cycle) && m_axis_status_tvalid)
        fail("m_axis_status_tvalid high in reset window");
      if (!late_cycle(cycle) && east_valid != 8'h00)
        fail($sformatf("east_valid %02h in reset window", east_valid));
    end
    if (checking && !in_reset && cycle == reset_high_cycle + 3 && !s_axis_tready)
      fail("s_axis_tready low in the third cycle after reset");

    // rows
    for (int lane = 0; lane < lane_total; lane++) begin
      logic [255:0] data;
      logic [3:0] tag;
      logic [15:0] scale;
      data = east_row[256*lane +: 256];
      tag = east_tag[4*lane +: 4];
      scale = east_scale[16*lane +: 16];
      if (checking && east_valid[lane] && late_cycle(cycle)) check_late_row(lane, data, tag, scale);
      else if (checking && east_valid[lane]) check_row(lane, data, tag, scale);
      if (checking && held_known && !east_valid[lane] &&
          (data != held_row[lane] || tag != held_tag[lane] || scale != held_scale[lane]))
        fail($sformatf("lane %0d east data changed while east_valid low", lane));
      held_row[lane] = data;
      held_tag[lane] = tag;
      held_scale[lane] = scale;
    end
    if (checking) held_known = 1'b1;

    // status port
    drive_status_ready();
    if (checking) check_status();
  endtask

  task automatic check_row(int lane, logic [255:0] data, logic [3:0] tag, logic [15:0] scale);
    int row;
    int pointer;
    pointer = lane_pointer[lane];
    if (pointer >= lane_row_count[lane] || row_epoch(lane_rows[lane][pointer]) != epoch) begin
      fail($sformatf("lane %0d extra row, tag %0h", lane, tag));
      return;
    end
    row = lane_rows[lane][pointer];
    if (data != row_data(row) || tag != row_tag(row) || scale != row_scale(row)) begin
      fail($sformatf("lane %0d row %0d: got tag %0h scale %04h data %064h", lane, pointer,
                     tag, scale, data));
      $display("      expected tag %0h scale %04h data %064h", row_tag(row), row_scale(row),
               row_data(row));
    end

    // row rule: a row cannot leave sooner than its own loop cycles, and the
    // rows of one zero-run token leave in consecutive cycles
    if (lane_repeat[lane] > 0 && cycle - last_row_cycle[lane] != 1)
      fail($sformatf("lane %0d zero run row %0d of %0d: %0d cycles after the last", lane,
                     lane_repeat[lane], row_repeat(row), cycle - last_row_cycle[lane]));
    else if (last_row_valid[lane] && cycle - last_row_cycle[lane] < row_cycles(row))
      fail($sformatf("lane %0d row %0d %0d cycles after the last, rule needs %0d", lane, pointer,
                     cycle - last_row_cycle[lane], row_cycles(row)));
    last_row_cycle[lane] = cycle;
    last_row_valid[lane] = 1'b1;
    if (pointer < MAX_LANE_ROWS) row_cycle[lane][pointer] = cycle;
    progress_cycle = cycle;
    lane_repeat[lane]++;
    if (lane_repeat[lane] >= row_repeat(row)) begin
      lane_pointer[lane] = pointer + 1;
      lane_repeat[lane] = 0;
    end
    delivered[lane]++;
  endtask

  task automatic check_late_row(int lane, logic [255:0] data, logic [3:0] tag, logic [15:0] scale);
    int pointer;
    int row;

    // The first reset ends no epoch, and its late cycle shows the power-up state.
    if (ended_epoch < 0) return;
    pointer = ended_pointer[lane];
    if (pointer >= lane_row_count[lane] || row_epoch(lane_rows[lane][pointer]) != ended_epoch) begin
      fail($sformatf("lane %0d extra row in the cycle after reset, tag %0h", lane, tag));
      return;
    end
    row = lane_rows[lane][pointer];
    if (data != row_data(row) || tag != row_tag(row) || scale != row_scale(row))
      fail($sformatf("lane %0d row %0d in the cycle after reset: got tag %0h scale %04h data %064h",
                     lane, pointer, tag, scale, data));
    delivered[lane]++;
  endtask

  task automatic drive_status_ready();
    bit ready;
    ready = !chance(status_percent);
    if (hold_request > 0) begin
      ready = 1'b0;
      if (!hold_armed && m_axis_status_tvalid && !in_reset) begin
        hold_armed = 1'b1;
        hold_left = hold_request;
        held_cycles = 0;
        hold_input_stalls = 0;
      end
      if (hold_armed) begin
        if (m_axis_status_tvalid) held_cycles++;
        if (hold_left == 0) begin
          if (held_cycles >= hold_request && hold_input_stalls > 0) held_replies++;
          hold_request = 0;
          hold_armed = 1'b0;
          ready = 1'b1;
        end else begin
          hold_left--;
        end
      end
    end
    m_axis_status_tready = ready;
  endtask

  task automatic check_status();

    // a held word stays
    if (status_was_stalled && !reset_window(cycle)) begin
      if (!m_axis_status_tvalid) fail("status word withdrawn before it was taken");
      else if (m_axis_status_tdata != stalled_data || m_axis_status_tlast != stalled_last)
        fail("status word changed before it was taken");
    end
    status_was_stalled = m_axis_status_tvalid && !m_axis_status_tready;
    stalled_data = m_axis_status_tdata;
    stalled_last = m_axis_status_tlast;
    if (!(m_axis_status_tvalid && m_axis_status_tready)) return;

    // a word of a reply that the reset cuts off
    if (late_cycle(cycle)) begin
      if (ended_epoch < 0) return;
      if (ended_status >= status_count || status_epoch(ended_status) != ended_epoch)
        fail($sformatf("unexpected status word %08h in the cycle after reset", m_axis_status_tdata));
      else if ((m_axis_status_tdata & status_mask(ended_status)) != status_value(ended_status))
        fail($sformatf("status word in the cycle after reset: got %08h, expected %08h under mask %08h",
                       m_axis_status_tdata, status_value(ended_status), status_mask(ended_status)));
      ended_status++;
      return;
    end

    // a word taken in this cycle
    if (status_pointer >= status_count || status_epoch(status_pointer) != epoch) begin
      fail($sformatf("unexpected status word %08h", m_axis_status_tdata));
      return;
    end
    if ((m_axis_status_tdata & status_mask(status_pointer)) != status_value(status_pointer))
      fail($sformatf("status word %0d: got %08h, expected %08h under mask %08h", reply_word,
                     m_axis_status_tdata, status_value(status_pointer), status_mask(status_pointer)));
    if (m_axis_status_tlast != (reply_word == REPLY_WORDS - 1))
      fail($sformatf("status word %0d with tlast %0b", reply_word, m_axis_status_tlast));
    status_pointer++;
    progress_cycle = cycle;
    reply_word++;
    if (reply_word == REPLY_WORDS) begin
      reply_word = 0;
      note_reply(status_pointer - REPLY_WORDS);
    end
  endtask

  // cover evidence from a reply that matched
  task automatic note_reply(int first);
    bit all_flags;
    bit mismatch;
    all_flags = 1'b1;
    mismatch = 1'b0;
    for (int word = 0; word < 4; word++) begin
      for (int half = 0; half < 2; half++) begin
        logic [15:0] mask;
        logic [15:0] value;
        mask = status_mask(first + word)[16*half +: 16];
        value = status_value(first + word)[16*half +: 16];
        if (!mask[3]) all_flags = 1'b0;
        if (mask[1:0] == 2'b11 && value[1:0] == 2'b11) mismatch = 1'b1;
      end
    end
    if (all_flags) flag_replies++;
    if (mismatch) mismatch_replies++;
  endtask

  // ===========================================================================
  // Cycle step
  // ===========================================================================

  // The monitor runs first in every cycle and then releases the driver, so the
  // driver never races it at the falling edge.
  event monitored;

  always @(negedge clk) begin
    cycle++;
    if (cycle > cycle_limit && cycle_limit > 0 && !abort) begin
      fail($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
      abort = 1'b1;
    end
    if (!abort) monitor();
    if (abort || errors >= MAX_ERRORS) finish_run();
    ->monitored;
  end

  task automatic step();
    @(monitored);
  endtask

  // ===========================================================================
  // Driver
  // ===========================================================================

  task automatic drive_entry(int entry);
    s_axis_tdest = entry_memory[ENTRY_TOKENS*entry + 3][3:0];
    s_axis_tlast = entry_memory[ENTRY_TOKENS*entry + 4][0];
    s_axis_tuser = entry_memory[ENTRY_TOKENS*entry + 5][31:0];
    s_axis_tkeep = entry_memory[ENTRY_TOKENS*entry + 6][63:0];
    s_axis_tdata = entry_memory[ENTRY_TOKENS*entry + 7];
    s_axis_tvalid = 1'b1;
  endtask

  task automatic send_beat(int entry);
    int waited;
    int dest;
    bit tight;
    dest = entry_field(entry, 3);
    tight = (entry_field(entry, 1) & BEAT_TIGHT) != 0;

    // random idle cycles before a beat
    if (!tight && !s_axis_tvalid && chance(gap_percent)) begin
      int idle;
      idle = 1 + next_random() % 3;
      repeat (idle) step();
    end

    // same-lane bursts
    if (dest < LANES && dest == last_accept_dest && last_accept_cycle == cycle - 1) begin
      run_length++;
    end else begin
      run_length = 1;
      run_stalled = 1'b0;
    end

    // a lane beat right behind the end of a configuration packet
    if (dest < LANES && last_accept_packet_end && last_accept_cycle == cycle - 1)
      packet_then_lane++;

    drive_entry(entry);
    waited = 0;
    while (!s_axis_tready) begin
      if (run_length >= 3) run_stalled = 1'b1;
      if (hold_armed) hold_input_stalls++;
      step();
      waited++;
      if (waited > STALL_LIMIT) begin
        fail($sformatf("entry %0d: s_axis_tready low for %0d cycles", entry, waited));
        abort = 1'b1;
        step();
      end
    end
    if (cycle == reset_high_cycle + 3 && presented_last_cycle) access_after++;

    // accepted in this cycle
    if (dest < LANES && s_axis_tuser[3] && s_axis_tlast)
      header_counts[$countones(s_axis_tkeep) / 4] = 1'b1;
    last_accept_packet_end = dest == 8 && s_axis_tlast;
    if (dest < LANES && run_length >= 2) burst_short++;
    if (dest < LANES && run_length == 4 && run_stalled) burst_long++;
    last_accept_cycle = cycle;
    last_accept_dest = dest;
    step();
    s_axis_tvalid = 1'b0;
    presented_last_cycle = 1'b0;
  endtask

  task automatic idle(int cycles);
    s_axis_tvalid = 1'b0;
    repeat (cycles) step();
  endtask

  // ===========================================================================
  // Controls
  // ===========================================================================

  task automatic do_reset(int entry);
    int length;
    int flags;
    bit mid;
    length = entry_field(entry, 2);
    flags = entry_field(entry, 1);
    mid = (flags & RESET_MID) != 0;

    // the ending epoch must be complete unless the reset cuts it
    ended_epoch = checking ? epoch : -1;
    ended_status = status_pointer;
    for (int lane = 0; lane < lane_total; lane++) ended_pointer[lane] = lane_pointer[lane];
    if (checking) close_epoch(mid);
    if (length == 8 && checking) begin
      if (!mid) reset_quiet_minimum++;
      else if (cycle - last_accept_cycle <= 8) reset_mid_minimum++;
    end

    s_axis_tvalid = 1'b0;
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_low_cycle = cycle;
    reset_high_cycle = cycle + length;
    checking = 1'b1;
    step();

    // a beat waits at the port through the reset
    if ((flags & RESET_ACCESS_DURING) != 0 && entry + 1 < entry_count &&
        entry_field(entry + 1, 0) == KIND_BEAT)
      drive_entry(entry + 1);
    repeat (length - 1) step();
    rst_n = 1'b1;
    in_reset = 1'b0;
    epoch_start();

    // a beat in the first cycle after the reset
    if ((flags & (RESET_ACCESS_DURING | RESET_ACCESS_AFTER)) != 0 && entry + 1 < entry_count &&
        entry_field(entry + 1, 0) == KIND_BEAT) begin
      drive_entry(entry + 1);
      presented_last_cycle = 1'b1;
    end
  endtask

  task automatic close_epoch(bit mid);
    for (int lane = 0; lane < lane_total; lane++) begin
      while (lane_pointer[lane] < lane_row_count[lane] &&
             row_epoch(lane_rows[lane][lane_pointer[lane]]) == epoch) begin
        if (!mid || !row_droppable(lane_rows[lane][lane_pointer[lane]])) begin
          fail($sformatf("lane %0d row %0d missing at reset", lane, lane_pointer[lane]));
        end
        lane_pointer[lane]++;
      end
      lane_repeat[lane] = 0;
    end
    while (status_pointer < status_count && status_epoch(status_pointer) == epoch) begin
      if (!mid || !status_droppable(status_pointer)) fail("status reply missing at reset");
      status_pointer++;
    end
    reply_word = 0;
    status_was_stalled = 1'b0;
    hold_request = 0;
    hold_armed = 1'b0;
    epoch++;
  endtask

  task automatic epoch_start();
    for (int lane = 0; lane < lane_total; lane++) last_row_valid[lane] = 1'b0;
  endtask

  function automatic bit barrier_met(int phase);
    for (int lane = 0; lane < lane_total; lane++) begin
      int pointer;
      pointer = lane_pointer[lane];
      if (pointer < lane_row_count[lane] && row_epoch(lane_rows[lane][pointer]) == epoch &&
          row_phase(lane_rows[lane][pointer]) <= phase)
        return 1'b0;
    end
    if (status_pointer < status_count && status_epoch(status_pointer) == epoch &&
        status_phase(status_pointer) <= phase)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic do_barrier(int entry);
    int waited;
    s_axis_tvalid = 1'b0;
    progress_cycle = cycle;
    while (!barrier_met(barriers)) begin
      step();
      waited = cycle - progress_cycle;
      if (waited > STALL_LIMIT) begin
        for (int lane = 0; lane < lane_total; lane++)
          $display("      lane %0d: %0d rows of %0d", lane, lane_pointer[lane], lane_row_count[lane]);
        fail($sformatf("barrier %0d: rows or replies missing, none for %0d cycles", barriers, waited));
        abort = 1'b1;
        step();
      end
    end
    idle(entry_field(entry, 2));
    barriers++;
  endtask

  task automatic do_random(int entry);
    int cycles;
    cycles = entry_field(entry, 2);
    for (int count = 0; count < cycles; count++) begin
      s_axis_tvalid = next_random() % 4 != 0;
      s_axis_tdest = 4'(next_random() % 16);
      s_axis_tuser = next_random();
      s_axis_tkeep = {next_random(), next_random()};
      s_axis_tlast = next_random() % 2 != 0;
      for (int word = 0; word < 16; word++) s_axis_tdata[32*word +: 32] = next_random();
      rst_n = next_random() % 16 != 0;
      step();
    end
    s_axis_tvalid = 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic do_cover(int entry);
    int number;
    bit check;
    bit hit;
    number = entry_field(entry, 2);
    check = (entry_field(entry, 1) & COVER_CHECK) != 0;
    if (!check) begin
      cover_begun[number] = 1'b1;
      cover_errors[number] = errors;
      cover_burst_long[number] = burst_long;
      cover_burst_short[number] = burst_short;
      cover_quiet[number] = reset_quiet_minimum;
      cover_mid[number] = reset_mid_minimum;
      cover_access[number] = access_after;
      cover_held[number] = held_replies;
      cover_flag[number] = flag_replies;
      cover_mismatch[number] = mismatch_replies;
      cover_packet[number] = packet_then_lane;
      if (number == 12) header_counts = '0;
      for (int lane = 0; lane < lane_total; lane++) cover_delivered[number][lane] = delivered[lane];
      return;
    end
    hit = cover_begun[number] && errors == cover_errors[number];
    case (number)
      1: hit &= burst_long > cover_burst_long[number] && burst_short > cover_burst_short[number];
      7: hit &= flag_replies > cover_flag[number];
      8, 9: begin
        if (!measured) measure();
        hit &= measure_passed;
      end
      16, CASE_BASE + 5: hit &= mismatch_replies > cover_mismatch[number];
      17, CASE_BASE + 3: hit &= held_replies > cover_held[number];
      11: hit &= packet_then_lane > cover_packet[number];
      12: hit &= header_counts[16:1] == 16'hFFFF;
      18: for (int lane = 0; lane < lane_total; lane++)
        hit &= delivered[lane] > cover_delivered[number][lane];
      19: hit &= reset_quiet_minimum > cover_quiet[number] && reset_mid_minimum > cover_mid[number]
                 && access_after > cover_access[number];
      default: ;
    endcase
    if (hit && !cover_hit[number]) begin
      cover_hit[number] = 1'b1;
      $display("COVER %s hit", cover_name(number));
    end
  endtask

  // ===========================================================================
  // Reactive DMA
  // ===========================================================================

  // A header beat waits until its lane has delivered every row of the header
  // beat that lies depth places before it in the lane, and the value beats
  // queued ahead of it wait with it.
  task automatic do_reactive(int entry);
    int depth;
    int pending;
    int presented;
    bit ready_seen;
    depth = entry_field(entry, 2);

    // lane queues in file order
    for (int lane = 0; lane < lane_total; lane++) begin
      lane_queue[lane].delete();
      lane_gate[lane].delete();
      lane_through[lane].delete();
      queue_head[lane] = 0;
      last_sent[lane] = cycle - REACTIVE_SPACING;
      sent_through[lane] = 0;
      phase_base[lane] = delivered[lane];
      phase_noted[lane] = 0;
    end
    phase_last = entry;
    pending = 0;
    while (phase_last + 1 < entry_count && entry_field(phase_last + 1, 0) == KIND_BEAT &&
           entry_field(phase_last + 1, 3) < LANES) begin
      int lane;
      phase_last++;
      lane = entry_field(phase_last, 3);
      lane_gate[lane].push_back(lane_through[lane].size());
      if (is_header(phase_last)) lane_through[lane].push_back(entry_field(phase_last, 2));
      lane_queue[lane].push_back(phase_last);
      pending++;
    end
    for (int lane = 0; lane < lane_total; lane++)
      for (int index = 0; index < lane_gate[lane].size(); index++)
        lane_gate[lane][index] = lane_gate[lane][index] >= depth ?
                                 lane_through[lane][lane_gate[lane][index] - depth] : 0;

    // beats
    s_axis_tvalid = 1'b0;
    presented = -1;
    ready_seen = s_axis_tready;
    progress_cycle = cycle;
    while (pending > 0) begin
      if (presented < 0 && (ready_seen || !reactive_late)) begin
        presented = next_lane();
        if (presented >= 0) drive_entry(lane_queue[presented][queue_head[presented]]);
      end
      ready_seen = s_axis_tready;
      if (presented >= 0 && s_axis_tready) begin
        int sent;
        sent = lane_queue[presented][queue_head[presented]];
        if (is_header(sent)) sent_through[presented] = entry_field(sent, 2);
        last_sent[presented] = cycle;
        queue_head[presented]++;
        pending--;
        presented = -1;
        progress_cycle = cycle;
        reactive_step();
        s_axis_tvalid = 1'b0;
      end else begin
        reactive_step();
      end
    end

    // rows of the phase
    while (!phase_delivered()) reactive_step();
    reactive_phases++;
    if ((entry_field(entry, 1) & REACTIVE_MEASURE) != 0) measure_phase();
  endtask

  function automatic bit is_header(int entry);
    return entry_memory[ENTRY_TOKENS*entry + 5][3];
  endfunction

  function automatic int phase_rows(int lane);
    return lane_through[lane].size() > 0 ? lane_through[lane][lane_through[lane].size() - 1] : 0;
  endfunction

  function automatic bit phase_delivered();
    for (int lane = 0; lane < lane_total; lane++)
      if (delivered[lane] - phase_base[lane] < phase_rows(lane)) return 1'b0;
    return 1'b1;
  endfunction

  // The lane with the fewest rows sent but not yet delivered goes first, and
  // among equals the lowest lane.
  function automatic int next_lane();
    int chosen;
    int least;
    chosen = -1;
    least = 0;
    for (int lane = 0; lane < lane_total; lane++) begin
      int work;
      if (queue_head[lane] >= lane_queue[lane].size()) continue;
      if (cycle - last_sent[lane] < REACTIVE_SPACING) continue;
      if (delivered[lane] - phase_base[lane] < lane_gate[lane][queue_head[lane]]) continue;
      work = sent_through[lane] - (delivered[lane] - phase_base[lane]);
      if (chosen < 0 || work < least) begin
        chosen = lane;
        least = work;
      end
    end
    return chosen;
  endfunction

  task automatic reactive_step();
    step();
    for (int lane = 0; lane < lane_total; lane++) begin
      while (phase_noted[lane] < delivered[lane] - phase_base[lane]) begin
        if (phase_noted[lane] < MAX_LANE_ROWS) phase_row_cycle[lane][phase_noted[lane]] = cycle;
        phase_noted[lane]++;
      end
    end
    if (cycle - progress_cycle > STALL_LIMIT) begin
      for (int lane = 0; lane < lane_total; lane++)
        $display("      lane %0d: %0d of %0d beats sent, %0d of %0d rows", lane, queue_head[lane],
                 lane_queue[lane].size(), delivered[lane] - phase_base[lane], phase_rows(lane));
      fail($sformatf("reactive phase %0d: no beat taken and no row delivered for %0d cycles",
                     reactive_phases + 1, STALL_LIMIT));
      abort = 1'b1;
      step();
    end
  endtask

  task automatic measure_phase();
    int start;
    int stop;
    int rows;
    real figure;
    start = 0;
    stop = 1 << 30;
    for (int lane = 0; lane < lane_total; lane++) begin
      int total;
      total = phase_rows(lane);
      if (total <= SUSTAINED_SKIP || total > MAX_LANE_ROWS) begin
        fail($sformatf("lane %0d: %0d rows in reactive phase %0d", lane, total, reactive_phases));
        return;
      end
      if (phase_row_cycle[lane][SUSTAINED_SKIP] > start) start = phase_row_cycle[lane][SUSTAINED_SKIP];
      if (phase_row_cycle[lane][total - 1] < stop) stop = phase_row_cycle[lane][total - 1];
    end
    if ((stop - start) % 2 != 0) stop--;
    if (stop <= start) begin
      fail($sformatf("reactive phase %0d: no cycle in which every lane delivers", reactive_phases));
      return;
    end
    rows = 0;
    for (int lane = 0; lane < lane_total; lane++)
      for (int row = 0; row < phase_rows(lane); row++)
        if (phase_row_cycle[lane][row] >= start && phase_row_cycle[lane][row] < stop) rows++;
    figure = 32.0 * rows / (stop - start);
    $display("reactive phase %0d: cycles %0d to %0d, %0d rows, %0.3f weights a cycle",
             reactive_phases, start, stop, rows, figure);
    if (sustained_phases == 0 || figure < sustained_lowest) sustained_lowest = figure;
    sustained_phases++;
    if (figure < SUSTAINED_FLOOR)
      fail($sformatf("reactive phase %0d: %0.3f weights a cycle, below %0.1f", reactive_phases,
                     figure, SUSTAINED_FLOOR));
  endtask

  // ===========================================================================
  // Throughput over the steady window
  // ===========================================================================

  task automatic measure();
    int start;
    int stop;
    int rows;
    int slow;
    real figure;
    measured = 1'b1;
    start = 0;
    stop = 1 << 30;
    slow = 0;
    for (int lane = 0; lane < lane_total; lane++) begin
      int last;
      last = lane_row_count[lane] - measure_rows;
      if (last <= measure_rows || lane_pointer[lane] < lane_row_count[lane] ||
          delivered[lane] != lane_row_count[lane]) begin
        fail($sformatf("lane %0d: too few rows for the steady window", lane));
        return;
      end
      if (row_cycle[lane][measure_rows] > start) start = row_cycle[lane][measure_rows];
      if (row_cycle[lane][last] < stop) stop = row_cycle[lane][last];

      // every steady row at the row rule
      for (int row = measure_rows + 1; row <= last; row++) begin
        if (row_cycle[lane][row] - row_cycle[lane][row - 1] != row_cycles(lane_rows[lane][row])) begin
          if (slow < 5)
            $display("      lane %0d row %0d: %0d cycles after the last, rule %0d", lane, row,
                     row_cycle[lane][row] - row_cycle[lane][row - 1],
                     row_cycles(lane_rows[lane][row]));
          slow++;
        end
      end
    end
    if ((stop - start) % 2 != 0) stop--;
    if (stop <= start) begin
      fail("steady window is empty");
      return;
    end
    rows = 0;
    for (int lane = 0; lane < lane_total; lane++)
      for (int row = 0; row < lane_row_count[lane]; row++)
        if (row_cycle[lane][row] >= start && row_cycle[lane][row] < stop) rows++;
    figure = 32.0 * rows / (stop - start);
    $display("steady window cycles %0d to %0d: %0d rows", start, stop, rows);
    $display("FIGURE weights_per_cycle %0.3f", figure);
    $display("FIGURE steady_from_ns %0.1f", start * period_ns);
    $display("FIGURE steady_to_ns %0.1f", stop * period_ns);
    if (slow > 0) fail($sformatf("%0d steady rows slower than the row rule", slow));
    else measure_passed = 1'b1;
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    int seed;
    for (int index = 0; index < 16; index++) parameters[index] = '0;
    for (int lane = 0; lane < lane_total; lane++) begin
      lane_row_count[lane] = 0;
      lane_pointer[lane] = 0;
      lane_repeat[lane] = 0;
      delivered[lane] = 0;
      last_row_valid[lane] = 1'b0;
      last_row_cycle[lane] = 0;
    end
    for (int number = 0; number < 32; number++) begin
      cover_begun[number] = 1'b0;
      cover_hit[number] = 1'b0;
    end

    // plusargs and files
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    reactive_late = $test$plusargs("dma=late");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    folder = {"tests/cases/", test_name};
    $readmemh({folder, "/params.hex"}, parameters);
    entry_count = int'(parameters[0]);
    row_count = int'(parameters[1]);
    status_count = int'(parameters[2]);
    finding_covers = parameters[3];
    case_covers = parameters[4];
    gap_percent = int'(parameters[5]);
    status_percent = int'(parameters[6]);
    cycle_limit = int'(parameters[7]);
    measure_rows = int'(parameters[8]);
    if (entry_count == 0 || entry_count > MAX_ENTRIES || row_count > MAX_ROWS ||
        status_count > MAX_STATUS || cycle_limit == 0) begin
      fail($sformatf("case %s: missing or oversized case files", test_name));
      abort = 1'b1;
      step();
    end
    $readmemh({folder, "/beats.hex"}, entry_memory, 0, ENTRY_TOKENS*entry_count - 1);
    if (row_count > 0) $readmemh({folder, "/rows.hex"}, row_memory, 0, ROW_TOKENS*row_count - 1);
    if (status_count > 0)
      $readmemh({folder, "/status.hex"}, status_memory, 0, STATUS_TOKENS*status_count - 1);
    for (int row = 0; row < row_count; row++) begin
      int lane;
      lane = row_lane(row);
      lane_rows[lane][lane_row_count[lane]] = row;
      lane_row_count[lane]++;
    end
    $display("test %s seed %0d: %0d entries, %0d rows, %0d status words, period %0.3f ns",
             test_name, seed, entry_count, row_count, status_count, period_ns);

    // entries in order
    step();
    for (int entry = 0; entry < entry_count; entry++) begin
      case (entry_field(entry, 0))
        KIND_BEAT: send_beat(entry);
        KIND_GAP: idle(entry_field(entry, 2));
        KIND_BARRIER: do_barrier(entry);
        KIND_RESET: do_reset(entry);
        KIND_HOLD: hold_request = entry_field(entry, 2);
        KIND_RANDOM: do_random(entry);
        KIND_COVER: do_cover(entry);
        KIND_REACTIVE: begin
          do_reactive(entry);
          entry = phase_last;
        end
        default: fail($sformatf("entry %0d: unknown kind", entry));
      endcase
    end

    // everything delivered, nothing extra
    do_final();
    abort = 1'b1;
    step();
  end

  task automatic do_final();
    progress_cycle = cycle;
    while (!barrier_met(1 << 30) && cycle - progress_cycle < STALL_LIMIT) step();
    idle(64);
    for (int lane = 0; lane < lane_total; lane++)
      if (lane_pointer[lane] < lane_row_count[lane])
        fail($sformatf("lane %0d: %0d rows of %0d delivered", lane, lane_pointer[lane],
                       lane_row_count[lane]));
    if (status_pointer < status_count)
      fail($sformatf("%0d of %0d status words delivered", status_pointer, status_count));
    if (measure_rows > 0 && !measured) measure();
    if (sustained_phases > 0 && reactive_late)
      $display("FIGURE sustained_late_weights_per_cycle %0.3f", sustained_lowest);
    else if (sustained_phases > 0)
      $display("FIGURE sustained_weights_per_cycle %0.3f", sustained_lowest);
  endtask

endmodule
