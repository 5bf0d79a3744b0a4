// =============================================================================
// wde_input_stage.sv
// Input and skid registers for stream beats
// =============================================================================

module wde_input_stage (
  input  logic         clk,
  input  logic         reset_n,

  // Stream pins
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic [26:0]  s_axis_tuser,
  input  logic [3:0]   s_axis_tdest,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tready,

  // Head beat
  input  logic         drain,
  output logic         head_valid,
  output logic [511:0] head_data,
  output logic [63:0]  head_keep,
  output logic [26:0]  head_user,
  output logic [3:0]   head_dest,
  output logic         head_last,

  // Ready cone
  output logic         head_hold,
  output logic         skid_valid
);

  logic         beat_now;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic [26:0]  skid_user;
  logic [3:0]   skid_dest;
  logic         skid_last;

  assign beat_now  = s_axis_tvalid & s_axis_tready;
  assign head_hold = head_valid & ~drain;

  // Occupancy
  // A beat from the pins always finds the skid register empty, because
  // s_axis_tready is low whenever the skid register is full.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_hold | skid_valid | beat_now;
      skid_valid <= head_hold & (skid_valid | beat_now);
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (!head_hold) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_keep <= skid_keep;
        head_user <= skid_user;
        head_dest <= skid_dest;
        head_last <= skid_last;
      end else begin
        head_data <= s_axis_tdata;
        head_keep <= s_axis_tkeep;
        head_user <= s_axis_tuser;
        head_dest <= s_axis_tdest;
        head_last <= s_axis_tlast;
      end
    end
  end

  // Skid register
  always_ff @(posedge clk) begin
    if (head_hold && !skid_valid) begin
      skid_data <= s_axis_tdata;
      skid_keep <= s_axis_tkeep;
      skid_user <= s_axis_tuser;
      skid_dest <= s_axis_tdest;
      skid_last <= s_axis_tlast;
    end
  end

endmodule
