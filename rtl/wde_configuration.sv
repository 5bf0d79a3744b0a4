// ============================================================================
// wde_configuration.sv
// Pending write register and lane configuration
// ============================================================================

module wde_configuration
  import wde_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    reset,

  // Writes from the link FIFO
  output logic                    write_free,
  input  logic                    write_load,
  input  logic [63:0]             write_command,

  // Rows ahead of the write
  input  logic                    older_rows,
  input  logic                    step_late,

  output logic                    pending_valid,
  output logic                    pending_apply,

  // Lane configuration
  output logic                    active,
  output logic                    enabled,
  output logic                    mismatch,

  // Limit writes
  output logic                    limit_write,
  output logic [1:0]              limit_layer,
  output logic [3:0]              limit_length,
  output logic [LIMIT_BITS-1:0]   limit_value,
  output logic [SYMBOL_BITS-1:0]  limit_offset,

  // Value table writes
  output logic                    table_write,
  output logic [SYMBOL_BITS-1:0]  table_index,
  output logic [TABLE_BITS-1:0]   table_data
);

  // ==========================================================================
  // Pending write register
  // ==========================================================================

  logic [63:0] pending;
  logic        pending_clk;
  logic [3:0]  opcode;

  assign write_free = !pending_valid;

  // A write waits for the earlier rows to leave the loop and takes effect
  // two cycles after their last step at the earliest, after the last table read.
  assign pending_apply = pending_valid && !step_late && (!active || !older_rows);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (write_load) begin
      pending_valid <= 1'b1;
    end else if (pending_apply) begin
      pending_valid <= 1'b0;
    end
  end

  wde_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= write_command;
  end

  assign opcode = pending[31:28];

  // ==========================================================================
  // Commands
  // ==========================================================================

  assign limit_write  = pending_apply && opcode == OPCODE_LIMIT;
  assign limit_layer  = pending[19:18];
  assign limit_length = pending[17:14];
  assign limit_offset = pending[7:0];
  assign limit_value  = pending[32 +: LIMIT_BITS];

  assign table_write = pending_apply && opcode == OPCODE_TABLE;
  assign table_index = pending[7:0];
  assign table_data  = pending[63:32];

  // ==========================================================================
  // Lane configuration
  // ==========================================================================

  logic [2:0] substreams;

  always_ff @(posedge clk) begin
    if (reset) begin
      enabled    <= 1'b0;
      substreams <= '0;
    end else if (pending_apply && opcode == OPCODE_LANE) begin
      enabled    <= pending[4];
      substreams <= pending[2:0];
    end
  end

  assign mismatch = substreams != 3'(DECODERS);
  assign active   = enabled && !mismatch;

endmodule
