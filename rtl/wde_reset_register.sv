// =============================================================================
// wde_reset_register.sv
// Reset registers at the south edge
// =============================================================================

module wde_reset_register (
  input  logic clk,
  input  logic rst_n,
  output logic reset_top_n,
  output logic reset_lane_n
);

  // Pin register, also the lanes' reset
  always_ff @(posedge clk) begin
    reset_top_n <= rst_n;
  end

  // Each lane registers its reset once more. This copy tells the top when
  // the lanes have left reset.
  always_ff @(posedge clk) begin
    reset_lane_n <= reset_top_n;
  end

endmodule
