// =============================================================================
// wde_top.sv
// Top level of the weight decompression engine
// =============================================================================

module wde_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [159:0]  scan_in,
  output logic [159:0]  scan_out,

  // Stream input
  input  logic [511:0]  s_axis_tdata,
  input  logic [63:0]   s_axis_tkeep,
  input  logic [31:0]   s_axis_tuser,
  input  logic [3:0]    s_axis_tdest,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,

  // Status output
  output logic [31:0]   m_axis_status_tdata,
  output logic          m_axis_status_tvalid,
  output logic          m_axis_status_tlast,
  input  logic          m_axis_status_tready,

  // East port
  output logic [2047:0] east_row,
  output logic [7:0]    east_valid,
  output logic [31:0]   east_tag,
  output logic [127:0]  east_scale
);

  localparam int LANES       = wde_pkg::LANES;
  localparam int TOP_CHAINS  = wde_pkg::TOP_CHAINS;
  localparam int LANE_CHAINS = wde_pkg::LANE_CHAINS;

  // Resets
  logic reset_top_n;
  logic reset_lane_n;

  // Input register
  logic         head_valid;
  logic [511:0] head_data;
  logic [63:0]  head_keep;
  logic [26:0]  head_user;
  logic [3:0]   head_dest;
  logic         head_last;
  logic         head_hold;
  logic         skid_valid;
  logic         drain;

  // Parser
  logic         parser_load;
  logic         parser_credit;
  logic         write_pending;
  logic         write_staged;
  logic [7:0]   send;
  logic [63:0]  write_command;
  logic         status_request;
  logic [31:0]  executed_count;
  logic [31:0]  error_count;

  // Links
  logic [7:0]        holder_busy;
  logic [7:0]        lane_credit_available;
  logic [7:0]        lnk_valid;
  logic [7:0][1:0]   lnk_kind;
  logic [7:0][31:0]  lnk_user;
  logic [7:0][127:0] lnk_data;
  logic [7:0]        lnk_credit;

  // Lane outputs
  logic [127:0]      lane_status;
  logic [7:0][255:0] row_data;
  logic [7:0]        row_valid;
  logic [7:0][3:0]   row_tag;
  logic [7:0][15:0]  row_scale;

  // Unconnected inputs
  // The top's own chains are stitched by the flow, and the reserved sideband
  // bits are not forwarded.
  logic unused_inputs;

  assign unused_inputs = ^{scan_in[TOP_CHAINS-1:0], s_axis_tuser[31:27]};

  assign scan_out[TOP_CHAINS-1:0] = '0;

  // Reset registers
  wde_reset_register u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_top_n  (reset_top_n),
    .reset_lane_n (reset_lane_n)
  );

  // Input and skid registers
  wde_input_stage u_input (
    .clk           (clk),
    .reset_n       (reset_top_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser[26:0]),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .drain         (drain),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_keep     (head_keep),
    .head_user     (head_user),
    .head_dest     (head_dest),
    .head_last     (head_last),
    .head_hold     (head_hold),
    .skid_valid    (skid_valid)
  );

  // Ready register and credits
  wde_ready u_ready (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .reset_top_n           (reset_top_n),
    .reset_lane_n          (reset_lane_n),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tdest          (s_axis_tdest),
    .head_hold             (head_hold),
    .skid_valid            (skid_valid),
    .write_staged          (write_staged),
    .send                  (send),
    .parser_credit         (parser_credit),
    .lnk_credit            (lnk_credit),
    .lane_credit_available (lane_credit_available),
    .s_axis_tready         (s_axis_tready)
  );

  // Distributor and lane holders
  wde_distributor u_distributor (
    .clk           (clk),
    .reset_n       (reset_top_n),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_keep     (head_keep),
    .head_user     (head_user),
    .head_dest     (head_dest),
    .head_last     (head_last),
    .drain         (drain),
    .parser_load   (parser_load),
    .write_pending (write_pending),
    .send          (send),
    .write_command (write_command),
    .holder_busy   (holder_busy),
    .lnk_valid     (lnk_valid),
    .lnk_kind      (lnk_kind),
    .lnk_user      (lnk_user),
    .lnk_data      (lnk_data)
  );

  // Configuration parser
  wde_config_parser u_parser (
    .clk                   (clk),
    .reset_n               (reset_top_n),
    .load                  (parser_load),
    .beat_data             (head_data),
    .beat_keep             (head_keep),
    .credit_return         (parser_credit),
    .s_axis_tready         (s_axis_tready),
    .holder_busy           (holder_busy),
    .lane_credit_available (lane_credit_available),
    .write_pending         (write_pending),
    .write_staged          (write_staged),
    .send                  (send),
    .write_command         (write_command),
    .reply_busy            (m_axis_status_tvalid),
    .status_request        (status_request),
    .executed_count        (executed_count),
    .error_count           (error_count)
  );

  // Status replies
  wde_status_stream u_status (
    .clk                  (clk),
    .reset_n              (reset_top_n),
    .request              (status_request),
    .lane_status          (lane_status),
    .executed_count       (executed_count),
    .error_count          (error_count),
    .m_axis_status_tready (m_axis_status_tready),
    .m_axis_status_tdata  (m_axis_status_tdata),
    .m_axis_status_tvalid (m_axis_status_tvalid),
    .m_axis_status_tlast  (m_axis_status_tlast)
  );

  // Lanes
  wde_lane u_lane_0 (
    .clk         (clk),
    .rst_n       (reset_top_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 0*LANE_CHAINS +: LANE_CHAINS]),
    .lnk_valid   (lnk_valid[0]),
    .lnk_kind    (lnk_kind[0]),
    .lnk_user    (lnk_user[0]),
    .lnk_data    (lnk_data[0]),
    .lnk_credit  (lnk_credit[0]),
    .lane_status (lane_status[16*0 +: 16]),
    .row_data    (row_data[0]),
    .row_valid   (row_valid[0]),
    .row_tag     (row_tag[0]),
    .row_scale   (row_scale[0])
  );

  wde_lane u_lane_1 (
    .clk         (clk),
    .rst_n       (reset_top_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 1*LANE_CHAINS +: LANE_CHAINS]),
    .lnk_valid   (lnk_valid[1]),
    .lnk_kind    (lnk_kind[1]),
    .lnk_user    (lnk_user[1]),
    .lnk_data    (lnk_data[1]),
    .lnk_credit  (lnk_credit[1]),
    .lane_status (lane_status[16*1 +: 16]),
    .row_data    (row_data[1]),
    .row_valid   (row_valid[1]),
    .row_tag     (row_tag[1]),
    .row_scale   (row_scale[1])
  );

  wde_lane u_lane_2 (
    .clk         (clk),
    .rst_n       (reset_top_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 2*LANE_CHAINS +: LANE_CHAINS]),
    .lnk_valid   (lnk_valid[2]),
    .lnk_kind    (lnk_kind[2]),
    .lnk_user    (lnk_user[2]),
    .lnk_data    (lnk_data[2]),
    .lnk_credit  (lnk_credit[2]),
    .lane_status (lane_status[16*2 +: 16]),
    .row_data    (row_data[2]),
    .row_valid   (row_valid[2]),
    .row_tag     (row_tag[2]),
    .row_scale   (row_scale[2])
  );

  wde_lane u_lane_3 (
    .clk         (clk),
    .rst_n       (reset_top_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 3*LANE_CHAINS +: LANE_CHAINS]),
    .lnk_valid   (lnk_valid[3]),
    .lnk_kind    (lnk_kind[3]),
    .lnk_user    (lnk_user[3]),
    .lnk_data    (lnk_data[3]),
    .lnk_credit  (lnk_credit[3]),
    .lane_status (lane_status[16*3 +: 16]),
    .row_data    (row_data[3]),
    .row_valid   (row_valid[3]),
    .row_tag     (row_tag[3]),
    .row_scale   (row_scale[3])
  );

  wde_lane u_lane_4 (
    .clk         (clk),
    .rst_n       (reset_top_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 4*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 4*LANE_CHAINS +: LANE_CHAINS]),
    .lnk_valid   (lnk_valid[4]),
    .lnk_kind    (lnk_kind[4]),
    .lnk_user    (lnk_user[4]),
    .lnk_data    (lnk_data[4]),
    .lnk_credit  (lnk_credit[4]),
    .lane_status (lane_status[16*4 +: 16]),
    .row_data    (row_data[4]),
    .row_valid   (row_valid[4]),
    .row_tag     (row_tag[4]),
    .row_scale   (row_scale[4])
  );

  wde_lane u_lane_5 (
    .clk         (clk),
    .rst_n       (reset_top_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 5*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 5*LANE_CHAINS +: LANE_CHAINS]),
    .lnk_valid   (lnk_valid[5]),
    .lnk_kind    (lnk_kind[5]),
    .lnk_user    (lnk_user[5]),
    .lnk_data    (lnk_data[5]),
    .lnk_credit  (lnk_credit[5]),
    .lane_status (lane_status[16*5 +: 16]),
    .row_data    (row_data[5]),
    .row_valid   (row_valid[5]),
    .row_tag     (row_tag[5]),
    .row_scale   (row_scale[5])
  );

  wde_lane u_lane_6 (
    .clk         (clk),
    .rst_n       (reset_top_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 6*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 6*LANE_CHAINS +: LANE_CHAINS]),
    .lnk_valid   (lnk_valid[6]),
    .lnk_kind    (lnk_kind[6]),
    .lnk_user    (lnk_user[6]),
    .lnk_data    (lnk_data[6]),
    .lnk_credit  (lnk_credit[6]),
    .lane_status (lane_status[16*6 +: 16]),
    .row_data    (row_data[6]),
    .row_valid   (row_valid[6]),
    .row_tag     (row_tag[6]),
    .row_scale   (row_scale[6])
  );

  wde_lane u_lane_7 (
    .clk         (clk),
    .rst_n       (reset_top_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 7*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 7*LANE_CHAINS +: LANE_CHAINS]),
    .lnk_valid   (lnk_valid[7]),
    .lnk_kind    (lnk_kind[7]),
    .lnk_user    (lnk_user[7]),
    .lnk_data    (lnk_data[7]),
    .lnk_credit  (lnk_credit[7]),
    .lane_status (lane_status[16*7 +: 16]),
    .row_data    (row_data[7]),
    .row_valid   (row_valid[7]),
    .row_tag     (row_tag[7]),
    .row_scale   (row_scale[7])
  );

  // East port registers
  for (genvar j = 0; j < LANES; j++) begin : g_east
    wde_east_register u_east (
      .clk        (clk),
      .rst_n      (reset_top_n),
      .row_valid  (row_valid[j]),
      .row_data   (row_data[j]),
      .row_tag    (row_tag[j]),
      .row_scale  (row_scale[j]),
      .east_valid (east_valid[j]),
      .east_row   (east_row[256*j +: 256]),
      .east_tag   (east_tag[4*j +: 4]),
      .east_scale (east_scale[16*j +: 16])
    );
  end

  // East valid check
  // The copy of row_valid and the reset flags feed only the assertion, so
  // synthesis removes them with it. A random start can show the registered
  // reset low for one cycle before any reset, so the check is armed only
  // after two cycles of reset.
  logic [7:0] row_valid_seen;
  bit         reset_low;
  bit         reset_seen;

  initial begin
    reset_low  = 1'b0;
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    row_valid_seen <= row_valid;
  end

  always @(posedge clk) begin
    reset_low <= !reset_top_n;
    if (!reset_top_n) begin
      if (reset_low) begin
        reset_seen <= 1'b1;
      end
    end else if (reset_seen) begin
      assert (east_valid == row_valid_seen)
        else $error("east_valid does not follow row_valid by one cycle");
    end
  end

endmodule
