// ============================================================================
// wde_header_buffer.sv
// Header buffer of two beats of sixteen words
// ============================================================================

module wde_header_buffer
  import wde_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,
  input  logic                                      flush,

  // Fill from the link FIFO
  output logic                                      free,
  input  logic                                      load,
  input  logic [BEAT_BITS-1:0]                      load_data,
  input  logic [HEADER_WORDS-1:0]                   load_mask,
  input  tile_sideband_t                            load_sideband,
  input  logic                                      load_last,
  input  logic                                      load_after_pending,
  input  logic                                      pending_apply,

  // Read side
  input  logic [1:0]                                release_half,
  output logic [1:0]                                valid,
  output logic [HEADER_WORDS-1:0][31:0]            data     [2],
  output logic [HEADER_WORDS-1:0]                  mask     [2],
  output logic [HEADER_WORDS-1:0]                  zero     [2],
  output tile_sideband_t                           sideband [2],
  output logic                                     last     [2],
  output logic [1:0]                                after_pending
);

  logic                    fill;
  logic [HEADER_WORDS-1:0] load_zero;

  // Zero words start tokens, found once as the beat arrives
  for (genvar w = 0; w < HEADER_WORDS; w++) begin : g_zero
    assign load_zero[w] = load_data[32*w +: 32] == 32'd0;
  end

  assign free = !valid[fill];

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      fill <= 1'b0;
    end else if (load) begin
      fill <= !fill;
    end

    for (int h = 0; h < 2; h++) begin
      if (reset || flush) begin
        valid[h] <= 1'b0;
      end else if (load && fill == 1'(h)) begin
        valid[h] <= 1'b1;
      end else if (release_half[h]) begin
        valid[h] <= 1'b0;
      end

      if (load && fill == 1'(h)) begin
        after_pending[h] <= load_after_pending;
      end else if (pending_apply) begin
        after_pending[h] <= 1'b0;
      end

    end
  end

  // Beat store, one clock gate a half
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic                          half_clk;
    logic [HEADER_WORDS-1:0][31:0] half_data;
    logic [HEADER_WORDS-1:0]       half_mask;
    logic [HEADER_WORDS-1:0]       half_zero;
    tile_sideband_t                half_sideband;
    logic                          half_last;

    wde_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (load && fill == 1'(h)),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_data     <= load_data;
      half_mask     <= load_mask;
      half_zero     <= load_zero;
      half_sideband <= load_sideband;
      half_last     <= load_last;
    end

    assign data[h]     = half_data;
    assign mask[h]     = half_mask;
    assign zero[h]     = half_zero;
    assign sideband[h] = half_sideband;
    assign last[h]     = half_last;
  end

endmodule
