// ============================================================================
// wde_buffer_control.sv
// Stream buffer pointers, write staging and refill prefetch
// ============================================================================

module wde_buffer_control
  import wde_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        reset,
  input  logic                        flush,
  input  logic                        jump,

  // Write staging
  output logic                        stage_ready,
  input  logic                        stage_load,
  input  logic [STREAM_WORD_BITS-1:0] stage_word,

  // Decoder
  input  logic [COUNT_BITS-1:0]       valid_bits,
  output logic                        refill_valid,
  output logic [STREAM_WORD_BITS-1:0] refill_word,

  output logic                        empty
);

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [STREAM_POINTER-1:0] write_pointer;
  logic [STREAM_POINTER-1:0] read_pointer;
  logic [STREAM_POINTER-1:0] distance;
  logic                      available;
  logic                      space;

  // The write pointer never trails the read pointer. Words that a job end
  // jumps over before they arrive are counted in the skip count instead.
  assign distance  = write_pointer - read_pointer;
  assign available = distance != '0;
  assign space     = (distance[STREAM_POINTER-1 -: 2] == 2'b00);

  // ==========================================================================
  // Refill prefetch
  // ==========================================================================

  logic                      read_pending;
  logic [1:0]                read_gap;
  logic [8:0]                ahead_bits;
  logic                      want;
  logic                      read_issue;
  logic [STREAM_WORD_BITS-1:0] read_data;

  // Bits between the decoder pointer and the read pointer
  assign ahead_bits = 9'(valid_bits) + (read_pending ? 9'd64 : 9'd0) + (refill_valid ? 9'd64 : 9'd0);
  assign want       = ahead_bits <= 9'd64;
  assign read_issue = !flush && !jump && available && want && (read_gap == 2'd3);

  always_ff @(posedge clk) begin
    if (reset || flush || jump) begin
      read_pending <= 1'b0;
      refill_valid <= 1'b0;
    end else begin
      read_pending <= read_issue;
      refill_valid <= read_pending;
    end

    if (reset) begin
      read_gap <= 2'd3;
    end else if (read_issue) begin
      read_gap <= 2'd0;
    end else if (read_gap != 2'd3) begin
      read_gap <= read_gap + 2'd1;
    end
  end

  // Refill word register
  logic refill_clk;

  wde_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    refill_word <= read_data;
  end

  // ==========================================================================
  // Job end pointer jump
  // ==========================================================================

  logic                      next_beat;
  logic [STREAM_POINTER-4:0] target_beat;
  logic [STREAM_POINTER-1:0] target;
  logic [STREAM_POINTER-1:0] target_lead;
  logic                      beyond;

  // The pointer moves to the first beat boundary at least 16 bits ahead
  assign next_beat   = ({read_pointer[2:0], 6'd0} + 9'd16) > ahead_bits;
  assign target_beat = read_pointer[STREAM_POINTER-1:3] + (STREAM_POINTER-3)'(next_beat);
  assign target      = {target_beat, 3'd0};

  // The target lies at most two beats from the read pointer, so this
  // difference cannot wrap.
  assign target_lead = target - write_pointer;
  assign beyond      = !target_lead[STREAM_POINTER-1] && (target_lead != '0);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      read_pointer <= '0;
    end else if (jump) begin
      read_pointer <= target;
    end else if (read_issue) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // ==========================================================================
  // Write staging
  // ==========================================================================

  logic                        staging_valid;
  logic [STREAM_WORD_BITS-1:0] staging_word;
  logic                        ram_write;
  logic                        discard;
  logic [STREAM_SKIP_BITS-1:0] skip;
  logic [STREAM_SKIP_BITS-1:0] skip_next;
  logic                        skipping;

  // Reads go first and writes fill the gaps
  assign ram_write   = staging_valid && !skipping && space && !read_issue && !jump;
  assign discard     = staging_valid && skipping && !jump;
  assign stage_ready = !staging_valid || ram_write || discard;

  always_comb begin
    skip_next = skip;
    if (jump && beyond) begin
      skip_next = skip + STREAM_SKIP_BITS'(target_lead);
    end else if (discard) begin
      skip_next = skip - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      staging_valid <= 1'b0;
    end else if (stage_load) begin
      staging_valid <= 1'b1;
    end else if (ram_write || discard) begin
      staging_valid <= 1'b0;
    end

    if (reset || flush) begin
      skip     <= '0;
      skipping <= 1'b0;
    end else begin
      skip     <= skip_next;
      skipping <= skip_next != '0;
    end

    if (reset || flush) begin
      write_pointer <= '0;
    end else if (jump && beyond) begin
      write_pointer <= target;
    end else if (ram_write) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Staging word register
  logic staging_clk;

  wde_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_word <= stage_word;
  end

  // ==========================================================================
  // Stream buffer macro
  // ==========================================================================

  wde_stream_ram u_ram (
    .clk        (clk),
    .enable     (read_issue | ram_write),
    .write      (ram_write),
    .address    (read_issue ? read_pointer[7:0] : write_pointer[7:0]),
    .write_data (staging_word),
    .read_data  (read_data)
  );

  assign empty = !staging_valid && !available && !read_pending && !refill_valid;

endmodule
