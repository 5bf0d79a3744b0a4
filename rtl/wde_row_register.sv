// ============================================================================
// wde_row_register.sv
// Assembly row and lane output row registers
// ============================================================================

module wde_row_register
  import wde_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // Step at t+1
  input  logic                          step_late,
  input  logic                          first_late,
  input  logic                          last_late,
  input  logic                          job_end_late,
  input  logic [3:0]                    tag_late,
  input  logic [15:0]                   scale_late,

  // Scatter at t+2
  input  logic [ROW_WEIGHTS-1:0]        byte_enable,
  input  logic [ROW_WEIGHTS-1:0][7:0]   byte_value,

  // Lane output
  output logic [ROW_WEIGHTS*8-1:0]      row_data,
  output logic                          row_valid,
  output logic [3:0]                    row_tag,
  output logic [15:0]                   row_scale,
  output logic                          row_job_end,
  output logic                          busy
);

  // ==========================================================================
  // Step register (t+2)
  // ==========================================================================

  logic        assembly_step;
  logic        assembly_first;
  logic        assembly_last;
  logic        assembly_job_end;
  logic [3:0]  assembly_tag;
  logic [15:0] assembly_scale;

  always_ff @(posedge clk) begin
    if (reset) begin
      assembly_step <= 1'b0;
    end else begin
      assembly_step <= step_late;
    end

  end

  logic step_clk;

  wde_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_late),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    assembly_first   <= first_late;
    assembly_last    <= last_late;
    assembly_job_end <= job_end_late;
    assembly_tag     <= tag_late;
    assembly_scale   <= scale_late;
  end

  // ==========================================================================
  // Assembly row (end of t+2)
  // ==========================================================================

  logic                          assembly_clk;
  logic [ROW_WEIGHTS-1:0][7:0]   assembly_row;
  logic                          complete_job_end;
  logic [3:0]                    complete_tag;
  logic [15:0]                   complete_scale;
  logic                          complete;

  wde_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (assembly_step),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  // Weights that no step writes are zero
  always_ff @(posedge assembly_clk) begin
    for (int i = 0; i < ROW_WEIGHTS; i++) begin
      if (byte_enable[i]) begin
        assembly_row[i] <= byte_value[i];
      end else if (assembly_first) begin
        assembly_row[i] <= 8'h00;
      end
    end
    complete_job_end <= assembly_job_end;
    complete_tag     <= assembly_tag;
    complete_scale   <= assembly_scale;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      complete <= 1'b0;
    end else begin
      complete <= assembly_step && assembly_last;
    end
  end

  // ==========================================================================
  // Output row (end of t+3)
  // ==========================================================================

  logic output_clk;

  wde_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    row_data    <= assembly_row;
    row_tag     <= complete_tag;
    row_scale   <= complete_scale;
    row_job_end <= complete_job_end;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= complete;
    end
  end

  assign busy = assembly_step || complete || row_valid;

endmodule
