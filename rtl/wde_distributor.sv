// =============================================================================
// wde_distributor.sv
// Beat routing from the input register to the lanes
// =============================================================================

module wde_distributor (
  input  logic                 clk,
  input  logic                 reset_n,

  // Head beat
  input  logic                 head_valid,
  input  logic [511:0]         head_data,
  input  logic [63:0]          head_keep,
  input  logic [26:0]          head_user,
  input  logic [3:0]           head_dest,
  input  logic                 head_last,
  output logic                 drain,
  output logic                 parser_load,

  // Parser writes
  input  logic                 write_pending,
  input  logic [7:0]           send,
  input  logic [63:0]          write_command,
  output logic [7:0]           holder_busy,

  // Links
  output logic [7:0]           lnk_valid,
  output logic [7:0][1:0]      lnk_kind,
  output logic [7:0][31:0]     lnk_user,
  output logic [7:0][127:0]    lnk_data
);

  localparam logic [3:0] DEST_PARSER = 4'd8;

  logic        head_lane;
  logic [7:0]  holder_free;
  logic [7:0]  lane_select;
  logic [7:0]  holder_load;
  logic        lane_accept;
  logic [15:0] word_mask;

  // Destination decode
  // Beats for destinations 9 to 15 drain at once and are dropped here.
  assign head_lane   = ~head_dest[3];
  assign parser_load = head_valid & (head_dest == DEST_PARSER);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lane_select[j] = head_dest[2:0] == 3'(j);
    end
  end

  // Issue order
  // A lane beat waits until every earlier configuration write has been sent.
  // The parser's credit guarantees that a parser beat always finds a free
  // queue entry.
  assign holder_free = ~holder_busy;
  assign lane_accept = |(lane_select & holder_free) & ~write_pending;
  assign drain       = head_valid & (~head_lane | lane_accept);
  assign holder_load = {8{head_valid & head_lane & ~write_pending}} & lane_select & holder_free;

  // Word mask
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      word_mask[w] = &head_keep[4*w +: 4];
    end
  end

  // Lane holders
  for (genvar j = 0; j < 8; j++) begin : g_holder
    wde_lane_holder u_holder (
      .clk            (clk),
      .reset_n        (reset_n),
      .load           (holder_load[j]),
      .beat_data      (head_data),
      .beat_word_mask (word_mask),
      .beat_user      (head_user),
      .beat_last      (head_last),
      .send           (send[j]),
      .write_command  (write_command),
      .busy           (holder_busy[j]),
      .lnk_valid      (lnk_valid[j]),
      .lnk_kind       (lnk_kind[j]),
      .lnk_user       (lnk_user[j]),
      .lnk_data       (lnk_data[j])
    );
  end

endmodule
