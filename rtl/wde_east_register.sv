// =============================================================================
// wde_east_register.sv
// East port register of one lane
// =============================================================================

module wde_east_register (
  input  logic         clk,
  input  logic         rst_n,

  // Lane row
  input  logic         row_valid,
  input  logic [255:0] row_data,
  input  logic [3:0]   row_tag,
  input  logic [15:0]  row_scale,

  // East port
  output logic         east_valid,
  output logic [255:0] east_row,
  output logic [3:0]   east_tag,
  output logic [15:0]  east_scale
);

  logic load;

  // The registered reset gates the load, so that the data hold from the
  // cycle in which valid drops. The raw pin would have to cross the die.
  assign load = rst_n & row_valid;

  always_ff @(posedge clk) begin
    east_valid <= load;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      east_row   <= row_data;
      east_tag   <= row_tag;
      east_scale <= row_scale;
    end
  end

endmodule
