// ============================================================================
// wde_lane.sv
// Lane partition of the weight decompression engine
// ============================================================================

module wde_lane
  import wde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [LANE_CHAINS-1:0]   scan_in,
  output logic [LANE_CHAINS-1:0]   scan_out,

  // Link from the top
  input  logic                     lnk_valid,
  input  logic [1:0]               lnk_kind,
  input  logic [31:0]              lnk_user,
  input  logic [FLIT_BITS-1:0]     lnk_data,
  output logic                     lnk_credit,
  output logic [15:0]              lane_status,

  // Rows to the east port
  output logic [ROW_WEIGHTS*8-1:0] row_data,
  output logic                     row_valid,
  output logic [3:0]               row_tag,
  output logic [15:0]              row_scale
);

  // ==========================================================================
  // Reset register
  // ==========================================================================

  logic reset_n;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign reset = !reset_n;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Link input FIFO
  // ==========================================================================

  logic                        active;
  logic                        enabled;
  logic                        mismatch;
  logic                        pending_valid;
  logic                        pending_apply;
  logic [DECODERS-1:0]         stage_ready;
  logic [DECODERS-1:0]         stage_load;
  logic [STREAM_WORD_BITS-1:0] stage_word [DECODERS];
  logic                        header_free;
  logic                        header_load;
  logic [BEAT_BITS-1:0]        header_data;
  logic [HEADER_WORDS-1:0]     header_mask;
  tile_sideband_t              header_sideband;
  logic                        header_last;
  logic                        header_after_pending;
  logic                        write_free;
  logic                        write_load;
  logic [63:0]                 write_command;
  logic                        older_header;
  logic                        fifo_empty;

  wde_link_fifo u_link_fifo (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .lnk_valid            (lnk_valid),
    .lnk_kind             (lnk_kind),
    .lnk_user             (lnk_user),
    .lnk_data             (lnk_data),
    .lnk_credit           (lnk_credit),
    .active               (active),
    .pending_valid        (pending_valid),
    .pending_apply        (pending_apply),
    .stage_ready          (stage_ready),
    .stage_load           (stage_load),
    .stage_word           (stage_word),
    .header_free          (header_free),
    .header_load          (header_load),
    .header_data          (header_data),
    .header_mask          (header_mask),
    .header_sideband      (header_sideband),
    .header_last          (header_last),
    .header_after_pending (header_after_pending),
    .write_free           (write_free),
    .write_load           (write_load),
    .write_command        (write_command),
    .older_header         (older_header),
    .empty                (fifo_empty)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic                   older_rows;
  logic                   step_late;
  logic                   limit_write;
  logic [1:0]             limit_layer;
  logic [3:0]             limit_length;
  logic [LIMIT_BITS-1:0]  limit_value;
  logic [SYMBOL_BITS-1:0] limit_offset;
  logic                   table_write;
  logic [SYMBOL_BITS-1:0] table_index;
  logic [TABLE_BITS-1:0]  table_data;

  wde_configuration u_configuration (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset),
    .write_free    (write_free),
    .write_load    (write_load),
    .write_command (write_command),
    .older_rows    (older_rows),
    .step_late     (step_late),
    .pending_valid (pending_valid),
    .pending_apply (pending_apply),
    .active        (active),
    .enabled       (enabled),
    .mismatch      (mismatch),
    .limit_write   (limit_write),
    .limit_layer   (limit_layer),
    .limit_length  (limit_length),
    .limit_value   (limit_value),
    .limit_offset  (limit_offset),
    .table_write   (table_write),
    .table_index   (table_index),
    .table_data    (table_data)
  );

  // ==========================================================================
  // Header buffer and sequencer
  // ==========================================================================

  logic [1:0]                         half_valid;
  logic [HEADER_WORDS-1:0][31:0]      half_data     [2];
  logic [HEADER_WORDS-1:0]            half_mask     [2];
  logic [HEADER_WORDS-1:0]            half_zero     [2];
  tile_sideband_t                     half_sideband [2];
  logic                               half_last     [2];
  logic [1:0]                         half_after_pending;
  logic [1:0]                         release_half;
  logic [DECODERS-1:0]                ready;
  logic [DECODERS-1:0]                needed;
  logic                               step;
  logic                               row_load;
  logic [1:0]                         row_layer;
  logic                               first_late;
  logic                               last_late;
  logic                               job_end_late;
  logic [ROW_WEIGHTS-1:0]             bitmap_late;
  logic [STEP_BITS-1:0]               step_index_late;
  logic [1:0]                         layer_late;
  logic [3:0]                         tag_late;
  logic [15:0]                        scale_late;
  logic                               row_end;
  logic                               sequencer_busy;
  logic                               jump;

  wde_header_buffer u_header_buffer (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .flush              (!active),
    .free               (header_free),
    .load               (header_load),
    .load_data          (header_data),
    .load_mask          (header_mask),
    .load_sideband      (header_sideband),
    .load_last          (header_last),
    .load_after_pending (header_after_pending),
    .pending_apply      (pending_apply),
    .release_half       (release_half),
    .valid              (half_valid),
    .data               (half_data),
    .mask               (half_mask),
    .zero               (half_zero),
    .sideband           (half_sideband),
    .last               (half_last),
    .after_pending      (half_after_pending)
  );

  wde_sequencer u_sequencer (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset              (reset),
    .active             (active),
    .half_valid         (half_valid),
    .half_data          (half_data),
    .half_mask          (half_mask),
    .half_zero          (half_zero),
    .half_sideband      (half_sideband),
    .half_last          (half_last),
    .half_after_pending (half_after_pending),
    .release_half       (release_half),
    .ready              (ready),
    .needed             (needed),
    .step               (step),
    .load               (row_load),
    .load_layer         (row_layer),
    .step_late          (step_late),
    .first_late         (first_late),
    .last_late          (last_late),
    .job_end_late       (job_end_late),
    .bitmap_late        (bitmap_late),
    .step_index_late    (step_index_late),
    .layer_late         (layer_late),
    .tag_late           (tag_late),
    .scale_late         (scale_late),
    .row_end            (row_end),
    .busy               (sequencer_busy)
  );

  // Rows and header beats that a pending write must wait for
  assign older_rows = sequencer_busy || |(half_valid & ~half_after_pending) || older_header;

  // Pointer jump in the cycle after the last step of a job
  assign jump = step_late && job_end_late;

  // ==========================================================================
  // Code limits
  // ==========================================================================

  logic [CODE_LENGTHS-1:0][LIMIT_BITS-1:0]  limit;
  logic [CODE_LENGTHS-1:0][SYMBOL_BITS-1:0] offset;

  wde_code_limits u_code_limits (
    .clk          (clk),
    .scan_en      (scan_en),
    .write        (limit_write),
    .write_layer  (limit_layer),
    .write_length (limit_length),
    .write_limit  (limit_value),
    .write_offset (limit_offset),
    .row_load     (row_load),
    .row_layer    (row_layer),
    .index_layer  (layer_late),
    .limit        (limit),
    .offset       (offset)
  );

  // ==========================================================================
  // Stream buffers and decoders
  // ==========================================================================

  logic [DECODERS-1:0][COUNT_BITS-1:0]       valid_bits;
  logic [DECODERS-1:0]                       refill_valid;
  logic [DECODERS-1:0][STREAM_WORD_BITS-1:0] refill_word;
  logic [DECODERS-1:0]                       stream_empty;
  logic [DECODERS-1:0][7:0]                  value;

  for (genvar d = 0; d < DECODERS; d++) begin : g_decoder
    wde_buffer_control u_buffer_control (
      .clk          (clk),
      .scan_en      (scan_en),
      .reset        (reset),
      .flush        (!active),
      .jump         (jump),
      .stage_ready  (stage_ready[d]),
      .stage_load   (stage_load[d]),
      .stage_word   (stage_word[d]),
      .valid_bits   (valid_bits[d]),
      .refill_valid (refill_valid[d]),
      .refill_word  (refill_word[d]),
      .empty        (stream_empty[d])
    );

    wde_decoder u_decoder (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .step         (step),
      .needed       (needed[d]),
      .ready        (ready[d]),
      .flush        (!active),
      .jump         (jump),
      .valid_bits   (valid_bits[d]),
      .refill_valid (refill_valid[d]),
      .refill_word  (refill_word[d]),
      .limit        (limit),
      .offset       (offset),
      .layer_late   (layer_late),
      .table_write  (table_write),
      .table_index  (table_index),
      .table_data   (table_data),
      .value        (value[d])
    );
  end

  // ==========================================================================
  // Scatter and row registers
  // ==========================================================================

  logic [ROW_WEIGHTS-1:0]                  byte_enable;
  logic [ROW_WEIGHTS-1:0][SELECT_BITS-1:0] byte_select;
  logic [ROW_WEIGHTS-1:0][7:0]             byte_value;
  logic                                    row_job_end;
  logic                                    row_busy;

  wde_bitmap_parser u_bitmap_parser (
    .clk             (clk),
    .scan_en         (scan_en),
    .step_late       (step_late),
    .bitmap_late     (bitmap_late),
    .step_index_late (step_index_late),
    .byte_enable     (byte_enable),
    .byte_select     (byte_select)
  );

  wde_scatter u_scatter (
    .value       (value),
    .byte_select (byte_select),
    .byte_value  (byte_value)
  );

  wde_row_register u_row_register (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .step_late    (step_late),
    .first_late   (first_late),
    .last_late    (last_late),
    .job_end_late (job_end_late),
    .tag_late     (tag_late),
    .scale_late   (scale_late),
    .byte_enable  (byte_enable),
    .byte_value   (byte_value),
    .row_data     (row_data),
    .row_valid    (row_valid),
    .row_tag      (row_tag),
    .row_scale    (row_scale),
    .row_job_end  (row_job_end),
    .busy         (row_busy)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  logic idle;
  logic decoders_empty;

  always_comb begin
    decoders_empty = 1'b1;
    for (int d = 0; d < DECODERS; d++) begin
      if (valid_bits[d] != '0) begin
        decoders_empty = 1'b0;
      end
    end
  end

  assign idle = fifo_empty && !pending_valid && !(|half_valid) && !sequencer_busy
             && (&stream_empty) && decoders_empty && !step_late && !row_busy;

  wde_status u_status (
    .clk         (clk),
    .reset       (reset),
    .enabled     (enabled),
    .mismatch    (mismatch),
    .idle        (idle),
    .row_valid   (row_valid),
    .row_tag     (row_tag),
    .row_job_end (row_job_end),
    .lane_status (lane_status)
  );

  // ==========================================================================
  // Row latency check
  // ==========================================================================

  // The delay line and the reset flag feed only the assertion, so synthesis
  // removes them with it. The flag keeps the check quiet from a random start
  // until a reset has acted.
  logic [3:0] row_delay;
  bit         reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_delay <= '0;
    end else begin
      row_delay <= {row_delay[2:0], row_end};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (row_valid == row_delay[3])
        else $error("row_valid is not four cycles after the last loop cycle of its row");
    end
  end

endmodule
