// =============================================================================
// wde_config_parser.sv
// Configuration parser with a queue of two beats
// =============================================================================

module wde_config_parser (
  input  logic         clk,
  input  logic         reset_n,

  // Beat from the input register
  input  logic         load,
  input  logic [511:0] beat_data,
  input  logic [63:0]  beat_keep,
  output logic         credit_return,

  // Write issue
  input  logic         s_axis_tready,
  input  logic [7:0]   holder_busy,
  input  logic [7:0]   lane_credit_available,
  output logic         write_pending,
  output logic         write_staged,
  output logic [7:0]   send,
  output logic [63:0]  write_command,

  // Status
  input  logic         reply_busy,
  output logic         status_request,
  output logic [31:0]  executed_count,
  output logic [31:0]  error_count
);

  localparam logic [3:0] OPCODE_LIMIT  = 4'd1;
  localparam logic [3:0] OPCODE_LANE   = 4'd3;
  localparam logic [3:0] OPCODE_STATUS = 4'd4;

  // Queue
  logic [1:0]            entry_valid;
  logic [1:0][7:0]       pending;
  logic [1:0][7:0]       sends_writes;
  logic [1:0][7:0][63:0] command;
  logic                  head;
  logic                  tail;

  // Command taken
  logic [7:0]  head_pending;
  logic [7:0]  pick;
  logic [63:0] picked;
  logic [3:0]  opcode;
  logic [7:0]  lane_mask;
  logic        take;
  logic        write_opcode;
  logic        status_opcode;
  logic        error_opcode;
  logic        entry_done;

  // Command in progress and staged write
  logic        current_valid;
  logic [7:0]  remaining;
  logic [7:0]  next_lane;
  logic        stage_valid;
  logic [7:0]  stage_lane;
  logic        sent;
  logic        stage_open;
  logic        stage_load;
  logic        current_done;

  // Load decode
  logic [7:0]  beat_present;
  logic [7:0]  beat_writes;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [3:0] beat_opcode;
      beat_opcode     = beat_data[64*c+28 +: 4];
      beat_present[c] = &beat_keep[8*c +: 8];
      beat_writes[c]  = beat_present[c]
                      & (beat_opcode >= OPCODE_LIMIT)
                      & (beat_opcode <= OPCODE_LANE)
                      & (|beat_data[64*c+20 +: 8]);
    end
  end

  // Head command select
  assign head_pending = head ? pending[1] : pending[0];

  always_comb begin
    pick = head_pending & ~(head_pending - 8'd1);
  end

  always_comb begin
    picked = '0;
    for (int c = 0; c < 8; c++) begin
      picked = picked | ({64{pick[c] & ~head}} & command[0][c]);
      picked = picked | ({64{pick[c] & head}} & command[1][c]);
    end
  end

  assign opcode        = picked[31:28];
  assign lane_mask     = picked[27:20];
  assign write_opcode  = (opcode >= OPCODE_LIMIT) & (opcode <= OPCODE_LANE);
  assign status_opcode = opcode == OPCODE_STATUS;
  assign error_opcode  = opcode > OPCODE_STATUS;

  // One command a cycle
  // Commands wait while a reply is out or a write command is in progress.
  assign take       = entry_valid[head] & (|head_pending) & ~current_valid & ~reply_busy;
  assign entry_done = entry_valid[head] & ~(|head_pending);

  assign credit_return  = entry_done;
  assign status_request = take & status_opcode;

  // Queue entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 2'b00;
      pending     <= '0;
      head        <= 1'b0;
      tail        <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (load && tail == 1'(e)) begin
          entry_valid[e] <= 1'b1;
          pending[e]     <= beat_present;
        end

        if (take && head == 1'(e)) begin
          pending[e] <= head_pending & ~pick;
        end

        if (entry_done && head == 1'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end

      if (load) begin
        tail <= ~tail;
      end

      if (entry_done) begin
        head <= ~head;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (load && tail == 1'(e)) begin
        command[e]      <= beat_data;
        sends_writes[e] <= beat_writes;
      end
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      executed_count <= '0;
      error_count    <= '0;
    end else if (take) begin
      if (write_opcode || status_opcode) begin
        executed_count <= executed_count + 32'd1;
      end

      if (error_opcode) begin
        error_count <= error_count + 32'd1;
      end
    end
  end

  // Write command in progress
  always_comb begin
    next_lane = remaining & ~(remaining - 8'd1);
  end

  assign sent         = |send;
  assign stage_open   = ~stage_valid | sent;
  assign stage_load   = current_valid & (|remaining) & stage_open;
  assign current_done = current_valid & ~(|remaining) & stage_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
      remaining     <= '0;
    end else if (take && write_opcode && (|lane_mask)) begin
      current_valid <= 1'b1;
      remaining     <= lane_mask;
    end else begin
      if (current_done) begin
        current_valid <= 1'b0;
      end

      if (stage_load) begin
        remaining <= remaining & ~next_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && write_opcode) begin
      write_command <= picked;
    end
  end

  // Staged write
  // A write goes out only in a cycle with s_axis_tready low, into an empty
  // holder, with a credit of its lane.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load | (stage_valid & ~sent);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_lane <= next_lane;
    end
  end

  assign send = {8{stage_valid & ~s_axis_tready}} & stage_lane & ~holder_busy & lane_credit_available;

  // Issue order state
  assign write_staged  = stage_valid;
  assign write_pending = current_valid
                       | (|(pending[0] & sends_writes[0]))
                       | (|(pending[1] & sends_writes[1]));

endmodule
