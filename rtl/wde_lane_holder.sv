// =============================================================================
// wde_lane_holder.sv
// Lane holder and link output register
// =============================================================================

module wde_lane_holder (
  input  logic         clk,
  input  logic         reset_n,

  // Beat from the input register
  input  logic         load,
  input  logic [511:0] beat_data,
  input  logic [15:0]  beat_word_mask,
  input  logic [26:0]  beat_user,
  input  logic         beat_last,

  // Parser write
  input  logic         send,
  input  logic [63:0]  write_command,

  // Link to the lane
  output logic         busy,
  output logic         lnk_valid,
  output logic [1:0]   lnk_kind,
  output logic [31:0]  lnk_user,
  output logic [127:0] lnk_data
);

  localparam logic [1:0]  KIND_WRITE = 2'd2;
  localparam logic [31:0] USER_WRITE = 32'h0000_0003;

  logic [1:0]   flit;
  logic         last_flit;
  logic [383:0] data;
  logic [11:0]  word_mask;
  logic [26:0]  user;
  logic         last;
  logic [127:0] flit_data;
  logic [3:0]   flit_mask;

  assign last_flit = flit == 2'd3;

  // Flit sequence
  // Flit 0 goes from the input register straight to the link register. The
  // holder keeps flits 1 to 3 and is busy for three cycles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
    end else if (busy) begin
      busy <= ~last_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      flit <= 2'd1;
    end else if (busy) begin
      flit <= flit + 2'd1;
    end
  end

  // Beat store
  always_ff @(posedge clk) begin
    if (load) begin
      data      <= beat_data[511:128];
      word_mask <= beat_word_mask[15:4];
      user      <= beat_user;
      last      <= beat_last;
    end
  end

  // Flit select
  always_comb begin
    case (flit)
      2'd1:    flit_data = data[127:0];
      2'd2:    flit_data = data[255:128];
      default: flit_data = data[383:256];
    endcase
  end

  always_comb begin
    case (flit)
      2'd1:    flit_mask = word_mask[3:0];
      2'd2:    flit_mask = word_mask[7:4];
      default: flit_mask = word_mask[11:8];
    endcase
  end

  // Link output register
  // The three sources never meet, because the parser sends only while this
  // holder is idle and no beat loads. The register has no load enable, since
  // an idle holder keeps its flit select and data.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lnk_valid <= 1'b0;
    end else begin
      lnk_valid <= send | load | busy;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      lnk_kind <= KIND_WRITE;
      lnk_user <= USER_WRITE;
      lnk_data <= {64'd0, write_command};
    end else if (load) begin
      lnk_kind <= {1'b0, beat_user[3]};
      lnk_user <= {beat_user, beat_last, beat_word_mask[3:0]};
      lnk_data <= beat_data[127:0];
    end else begin
      lnk_kind <= {1'b0, user[3]};
      lnk_user <= {user, last, flit_mask};
      lnk_data <= flit_data;
    end
  end

endmodule
