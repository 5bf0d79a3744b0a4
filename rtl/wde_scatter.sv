// ============================================================================
// wde_scatter.sv
// Scatter of decoded values into row byte positions
// ============================================================================

module wde_scatter
  import wde_pkg::*;
(
  input  logic [DECODERS-1:0][7:0]                 value,
  input  logic [ROW_WEIGHTS-1:0][SELECT_BITS-1:0]  byte_select,
  output logic [ROW_WEIGHTS-1:0][7:0]              byte_value
);

  for (genvar i = 0; i < ROW_WEIGHTS; i++) begin : g_byte
    assign byte_value[i] = value[byte_select[i]];
  end

endmodule
