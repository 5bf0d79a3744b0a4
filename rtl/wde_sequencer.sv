// ============================================================================
// wde_sequencer.sv
// Header word parser and row step sequencer
// ============================================================================

module wde_sequencer
  import wde_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                reset,
  input  logic                                active,

  // Header buffer
  input  logic [1:0]                          half_valid,
  input  logic [HEADER_WORDS-1:0][31:0]      half_data     [2],
  input  logic [HEADER_WORDS-1:0]            half_mask     [2],
  input  logic [HEADER_WORDS-1:0]            half_zero     [2],
  input  tile_sideband_t                     half_sideband [2],
  input  logic                               half_last     [2],
  input  logic [1:0]                          half_after_pending,
  output logic [1:0]                          release_half,

  // Decoders
  input  logic [DECODERS-1:0]                 ready,
  output logic [DECODERS-1:0]                 needed,
  output logic                                step,
  output logic                                load,
  output logic [1:0]                          load_layer,

  // Step at t+1
  output logic                                step_late,
  output logic                                first_late,
  output logic                                last_late,
  output logic                                job_end_late,
  output logic [ROW_WEIGHTS-1:0]              bitmap_late,
  output logic [STEP_BITS-1:0]                step_index_late,
  output logic [1:0]                          layer_late,
  output logic [3:0]                          tag_late,
  output logic [15:0]                         scale_late,

  output logic                                row_end,
  output logic                                busy
);

  // ==========================================================================
  // Header word fetch
  // ==========================================================================

  logic [4:0]  pointer;
  logic        read_half;
  logic [3:0]  read_word;
  logic [1:0]  usable;
  logic [31:0] first_word;
  logic        first_present;
  logic        token;
  logic        wrap;
  logic        second_half;
  logic [3:0]  second_index;
  logic [31:0] second_word;
  logic        second_present;
  logic        entry_valid;
  logic        end_half;
  logic [3:0]  end_word;
  logic [3:0]  end_next;
  logic        end_of_beat;
  tile_sideband_t read_sideband;
  tile_sideband_t end_sideband;

  assign read_half = pointer[4];
  assign read_word = pointer[3:0];

  // A half that arrived behind the pending write waits until it has taken effect
  assign usable = half_valid & ~half_after_pending;

  assign first_word    = half_data[read_half][read_word];
  assign first_present = usable[read_half] && half_mask[read_half][read_word];
  assign token         = half_zero[read_half][read_word];

  // Run word, possibly the first word of the next beat
  assign wrap           = read_word == 4'd15;
  assign second_half    = wrap ? !read_half : read_half;
  assign second_index   = read_word + 4'd1;
  assign second_word    = half_data[second_half][second_index];
  assign second_present = usable[second_half] && half_mask[second_half][second_index];

  assign entry_valid = active && first_present && (!token || second_present);

  // Last word of the entry and end of its beat
  assign end_half    = token ? second_half : read_half;
  assign end_word    = token ? second_index : read_word;
  assign end_next    = end_word + 4'd1;
  assign end_of_beat = (end_word == 4'd15) || !half_mask[end_half][end_next];

  assign read_sideband = half_sideband[read_half];
  assign end_sideband  = half_sideband[end_half];

  // ==========================================================================
  // Current row
  // ==========================================================================

  logic                   current_valid;
  logic                   current_run;
  logic [ROW_WEIGHTS-1:0] current_bitmap;
  logic [5:0]             current_remaining;
  logic [STEP_BITS-1:0]   current_step;
  logic [RUN_BITS-1:0]    current_run_left;
  tile_sideband_t         current_sideband;
  logic                   current_job_end;
  logic                   current_last;
  logic                   row_last;
  logic                   decoders_ready;
  logic                   jump_late;
  logic [RUN_BITS-1:0]    run_length;

  // Every step of a zero run is a whole row
  assign row_last     = current_run || (current_remaining <= 6'(DECODERS));
  assign current_last = current_run ? (current_run_left == RUN_BITS'(1)) : row_last;

  for (genvar d = 0; d < DECODERS; d++) begin : g_needed
    assign needed[d] = current_valid && !current_run && (current_remaining > 6'(d));
  end

  assign decoders_ready = &(~needed | ready);
  assign jump_late      = step_late && job_end_late;

  // The lane stalls here and nowhere after the loop
  assign step    = current_valid && active && !jump_late && decoders_ready;
  assign row_end = step && row_last;
  assign load    = entry_valid && (!current_valid || (step && current_last));

  assign run_length = (second_word[RUN_BITS-1:0] == '0) ? RUN_BITS'(1) : second_word[RUN_BITS-1:0];

  always_ff @(posedge clk) begin
    if (reset || !active) begin
      current_valid <= 1'b0;
    end else if (load) begin
      current_valid <= 1'b1;
    end else if (step && current_last) begin
      current_valid <= 1'b0;
    end

    if (load) begin
      current_remaining <= count_ones(first_word);
      current_step      <= '0;
      current_run_left  <= run_length;
    end else if (step) begin
      current_remaining <= current_remaining - 6'(DECODERS);
      current_step      <= current_step + 1'b1;
      current_run_left  <= current_run_left - 1'b1;
    end
  end

  // Row fields, loaded once a row
  logic row_clk;

  wde_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    current_run      <= token;
    current_bitmap   <= first_word;
    current_sideband <= read_sideband;
    current_job_end  <= end_of_beat && half_last[end_half] && end_sideband.job_end;
  end

  // ==========================================================================
  // Header pointer
  // ==========================================================================

  always_comb begin
    release_half = '0;
    if (load) begin
      if (token && wrap) begin
        release_half[read_half] = 1'b1;
      end
      if (end_of_beat) begin
        release_half[end_half] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !active) begin
      pointer <= '0;
    end else if (load) begin
      pointer <= end_of_beat ? {!end_half, 4'd0} : {end_half, end_next};
    end
  end

  // ==========================================================================
  // Step register (t+1)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      step_late <= 1'b0;
    end else begin
      step_late <= step;
    end
  end

  logic step_clk;

  wde_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    first_late      <= current_run || (current_step == '0);
    last_late       <= row_last;
    job_end_late    <= current_job_end && current_last;
    bitmap_late     <= current_run ? '0 : current_bitmap;
    step_index_late <= current_step;
    layer_late      <= current_sideband.layer;
    tag_late        <= current_sideband.tag;
    scale_late      <= current_sideband.scale;
  end

  assign load_layer = read_sideband.layer;
  assign busy  = current_valid;

endmodule
