// =============================================================================
// wde_status_stream.sv
// Status reply snapshot and output register
// =============================================================================

module wde_status_stream (
  input  logic         clk,
  input  logic         reset_n,

  // Snapshot sources
  input  logic         request,
  input  logic [127:0] lane_status,
  input  logic [31:0]  executed_count,
  input  logic [31:0]  error_count,

  // Reply stream
  input  logic         m_axis_status_tready,
  output logic [31:0]  m_axis_status_tdata,
  output logic         m_axis_status_tvalid,
  output logic         m_axis_status_tlast
);

  localparam logic [2:0] WORD_BEFORE_LAST = 3'd4;

  logic [4:0][31:0] reply_word;
  logic [2:0]       word_index;
  logic             accept;
  logic             advance;
  logic             valid_next;

  assign accept  = m_axis_status_tvalid & m_axis_status_tready;
  assign advance = accept & ~m_axis_status_tlast;

  // Snapshot of words 1 to 5
  // Word 0 goes straight to the output register.
  always_ff @(posedge clk) begin
    if (request) begin
      reply_word <= {error_count, executed_count, lane_status[127:32]};
    end
  end

  // Output register
  assign valid_next = reset_n
                    & (request | (m_axis_status_tvalid & ~(m_axis_status_tready & m_axis_status_tlast)));

  always_ff @(posedge clk) begin
    m_axis_status_tvalid <= valid_next;
  end

  always_ff @(posedge clk) begin
    if (request) begin
      word_index <= 3'd0;
    end else if (advance) begin
      word_index <= word_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_status_tlast <= 1'b0;
    end else if (request) begin
      m_axis_status_tlast <= 1'b0;
    end else if (advance) begin
      m_axis_status_tlast <= word_index == WORD_BEFORE_LAST;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      m_axis_status_tdata <= lane_status[31:0];
    end else if (advance) begin
      m_axis_status_tdata <= reply_word[word_index];
    end
  end

endmodule
