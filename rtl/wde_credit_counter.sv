// =============================================================================
// wde_credit_counter.sv
// Credit count of one destination as a thermometer code
// =============================================================================

module wde_credit_counter #(
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             take,
  input  logic             returned,
  output logic             one_or_more,
  output logic             two_or_more
);

  logic [DEPTH-1:0] count;

  // Bit k set means k+1 or more credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '1;
    end else if (take && !returned) begin
      count <= {1'b0, count[DEPTH-1:1]};
    end else if (returned && !take) begin
      count <= {count[DEPTH-2:0], 1'b1};
    end
  end

  assign one_or_more = count[0];
  assign two_or_more = count[1];

endmodule
