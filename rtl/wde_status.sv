// ============================================================================
// wde_status.sv
// Lane status register
// ============================================================================

module wde_status (
  input  logic        clk,
  input  logic        reset,
  input  logic        enabled,
  input  logic        mismatch,
  input  logic        idle,
  input  logic        row_valid,
  input  logic [3:0]  row_tag,
  input  logic        row_job_end,
  output logic [15:0] lane_status
);

  logic       status_enabled;
  logic       status_mismatch;
  logic       status_idle;
  logic [3:0] last_tag;
  logic [7:0] jobs;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_enabled  <= 1'b0;
      status_mismatch <= 1'b0;
      status_idle     <= 1'b0;
      last_tag        <= '0;
      jobs            <= '0;
    end else begin
      status_enabled  <= enabled;
      status_mismatch <= mismatch;
      status_idle     <= idle;
      if (row_valid) begin
        last_tag <= row_tag;
      end
      if (row_valid && row_job_end) begin
        jobs <= jobs + 8'd1;
      end
    end
  end

  // Bit 3 is reserved in stepping A0 and comes from a tie cell, because
  // the metal-only change of stepping A1 connects its flag there.
  assign lane_status = {jobs, last_tag, 1'b0, status_idle, status_mismatch, status_enabled};

endmodule
