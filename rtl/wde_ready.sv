// =============================================================================
// wde_ready.sv
// Stream ready register, its cone and credit counts
// =============================================================================

module wde_ready (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reset_top_n,
  input  logic       reset_lane_n,

  // Late stream inputs
  input  logic       s_axis_tvalid,
  input  logic [3:0] s_axis_tdest,

  // Input and skid registers
  input  logic       head_hold,
  input  logic       skid_valid,

  // Parser
  input  logic       write_staged,
  input  logic [7:0] send,
  input  logic       parser_credit,

  // Lane credits
  input  logic [7:0] lnk_credit,
  output logic [7:0] lane_credit_available,

  output logic       s_axis_tready
);

  localparam int DESTINATIONS = 9;
  localparam int PARSER       = 8;

  logic                    beat_now;
  logic [DESTINATIONS-1:0] take;
  logic [DESTINATIONS-1:0] returned;
  logic [DESTINATIONS-1:0] one_or_more;
  logic [DESTINATIONS-1:0] two_or_more;
  logic [DESTINATIONS-1:0] keeps_if_take;
  logic [DESTINATIONS-1:0] keeps_credit;
  logic                    skid_free_next;
  logic                    ready_next;

  assign beat_now = s_axis_tvalid & s_axis_tready;

  // Credit takes
  // A destination never loses two credits in one cycle, because a parser
  // write goes out only while s_axis_tready is low.
  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      take[d] = beat_now & (s_axis_tdest == 4'(d));
    end
    take[7:0] = take[7:0] | send;
  end

  assign returned = {parser_credit, lnk_credit};

  // Lane credit counts
  for (genvar j = 0; j < 8; j++) begin : g_lane_credit
    wde_credit_counter #(
      .DEPTH (wde_pkg::LINK_SLOTS)
    ) u_count (
      .clk         (clk),
      .reset_n     (reset_top_n),
      .take        (take[j]),
      .returned    (returned[j]),
      .one_or_more (one_or_more[j]),
      .two_or_more (two_or_more[j])
    );
  end

  // Parser credit count
  wde_credit_counter #(
    .DEPTH (2)
  ) u_parser_count (
    .clk         (clk),
    .reset_n     (reset_top_n),
    .take        (take[PARSER]),
    .returned    (returned[PARSER]),
    .one_or_more (one_or_more[PARSER]),
    .two_or_more (two_or_more[PARSER])
  );

  assign lane_credit_available = one_or_more[7:0];

  // Threshold select
  // A credit returned in the cycle of a beat for the same destination counts
  // at once, so that a lane at its threshold takes a beat in each cycle that
  // returns one. The take selects last, because it follows the late stream
  // inputs. Keep the thermometer flops and these selects as they are for the
  // metal-only change of stepping A1, which moves each count input of a
  // lane's selects one bit up its count.
  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      keeps_if_take[d] = returned[d] ? one_or_more[d] : two_or_more[d];
      keeps_credit[d]  = take[d] ? keeps_if_take[d] : one_or_more[d];
    end
  end

  // Ready register
  // A staged parser write holds ready low, so that the write finds a cycle
  // without a stream beat. This costs input rate only while writes go out.
  // The raw pin drops ready in the first reset cycle, and the lane copy keeps
  // it low until the lanes have left reset.
  assign skid_free_next = ~head_hold | (~skid_valid & ~beat_now);

  assign ready_next = rst_n
                    & reset_top_n
                    & reset_lane_n
                    & ~write_staged
                    & skid_free_next
                    & (&keeps_credit);

  always_ff @(posedge clk) begin
    s_axis_tready <= ready_next;
  end

endmodule
