// ============================================================================
// wde_code_limits.sv
// Code length limits and symbol offsets for four layers
// ============================================================================

module wde_code_limits
  import wde_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     scan_en,

  // Limit writes
  input  logic                                     write,
  input  logic [1:0]                               write_layer,
  input  logic [3:0]                               write_length,
  input  logic [LIMIT_BITS-1:0]                    write_limit,
  input  logic [SYMBOL_BITS-1:0]                   write_offset,

  // Layer of the entering row and of the index adders
  input  logic                                     row_load,
  input  logic [1:0]                               row_layer,
  input  logic [1:0]                               index_layer,

  output logic [CODE_LENGTHS-1:0][LIMIT_BITS-1:0]  limit,
  output logic [CODE_LENGTHS-1:0][SYMBOL_BITS-1:0] offset
);

  logic [LIMIT_BITS-1:0]  limits  [LAYERS][CODE_LENGTHS];
  logic [SYMBOL_BITS-1:0] offsets [LAYERS][CODE_LENGTHS];

  // Storage, kept through reset, with a clock gate for each entry
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    for (genvar length = 0; length < CODE_LENGTHS; length++) begin : g_length
      logic                   entry_clk;
      logic [LIMIT_BITS-1:0]  entry_limit;
      logic [SYMBOL_BITS-1:0] entry_offset;

      wde_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write && write_layer == 2'(layer) && write_length == 4'(length)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_limit  <= write_limit;
        entry_offset <= write_offset;
      end

      assign limits[layer][length]  = entry_limit;
      assign offsets[layer][length] = entry_offset;
    end
  end

  // The limits of a row's layer are registered as the row enters the step
  // register, so the decode loop starts from flops and not from a layer mux.
  logic row_clk;

  wde_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int length = 0; length < CODE_LENGTHS; length++) begin
      limit[length] <= limits[row_layer][length];
    end
  end

  // Offsets of the previous step
  for (genvar length = 0; length < CODE_LENGTHS; length++) begin : g_offset
    assign offset[length] = offsets[index_layer][length];
  end

endmodule
