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
  logic                      behind;
  logic                      available;
  logic                      space;

  // After a job end the read pointer can lead the write pointer, and the
  // staged words up to it are dropped.
  assign distance  = write_pointer - read_pointer;
  assign behind    = distance[STREAM_POINTER-1];
  assign available = !behind && (distance != '0);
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

  // The pointer moves to the first beat boundary at least 16 bits ahead
  assign next_beat   = ({read_pointer[2:0], 6'd0} + 9'd16) > ahead_bits;
  assign target_beat = read_pointer[STREAM_POINTER-1:3] + (STREAM_POINTER-3)'(next_beat);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      read_pointer <= '0;
    end else if (jump) begin
      read_pointer <= {target_beat, 3'd0};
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

  // Reads go first and writes fill the gaps
  assign ram_write   = staging_valid && !behind && space && !read_issue;
  assign discard     = staging_valid && behind;
  assign stage_ready = !staging_valid || ram_write || discard;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      staging_valid <= 1'b0;
    end else if (stage_load) begin
      staging_valid <= 1'b1;
    end else if (ram_write || discard) begin
      staging_valid <= 1'b0;
    end

    if (reset || flush) begin
      write_pointer <= '0;
    end else if (ram_write || discard) begin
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

  assign empty = !staging_valid && (behind || distance == '0) && !read_pending && !refill_valid;

endmodule
