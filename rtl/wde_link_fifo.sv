// ============================================================================
// wde_link_fifo.sv
// Link input FIFO of five beat slots, drained by kind
// ============================================================================

module wde_link_fifo
  import wde_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Link
  input  logic                        lnk_valid,
  input  logic [1:0]                  lnk_kind,
  input  logic [31:0]                 lnk_user,
  input  logic [FLIT_BITS-1:0]        lnk_data,
  output logic                        lnk_credit,

  // Lane state
  input  logic                        active,
  input  logic                        pending_valid,
  input  logic                        pending_apply,

  // Value beats to the write staging
  input  logic [DECODERS-1:0]         stage_ready,
  output logic [DECODERS-1:0]         stage_load,
  output logic [STREAM_WORD_BITS-1:0] stage_word [DECODERS],

  // Header beats to the header buffer
  input  logic                        header_free,
  output logic                        header_load,
  output logic [BEAT_BITS-1:0]        header_data,
  output logic [HEADER_WORDS-1:0]     header_mask,
  output tile_sideband_t              header_sideband,
  output logic                        header_last,
  output logic                        header_after_pending,

  // Writes to the pending write register
  input  logic                        write_free,
  output logic                        write_load,
  output logic [63:0]                 write_command,

  // Status
  output logic                        older_header,
  output logic                        empty
);

  localparam int SLOTS      = LINK_SLOTS;
  localparam int SLOT_BITS  = index_bits(SLOTS);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                 in_valid;
  logic [1:0]           in_kind;
  logic [31:0]          in_user;
  logic [FLIT_BITS-1:0] in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lnk_valid;
    end
    in_kind <= lnk_kind;
    in_user <= lnk_user;
    in_data <= lnk_data;
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [SLOTS-1:0]                             occupied;
  logic [1:0]                                   kind     [SLOTS];
  logic [2:0]                                   stream   [SLOTS];
  tile_sideband_t                               sideband [SLOTS];
  logic                                         last     [SLOTS];
  logic [HEADER_WORDS-1:0]                      mask     [SLOTS];
  logic [BEAT_BITS-1:0]                         data     [SLOTS];
  logic [2:0]                                   flits    [SLOTS];
  logic [2:0]                                   drained  [SLOTS];
  logic [SLOTS-1:0]                             after_pending;
  logic [SLOTS-1:0]                             older    [SLOTS];

  // ==========================================================================
  // Flit arrival
  // ==========================================================================

  logic                  in_beat;
  logic                  in_write;
  logic                  receiving;
  logic [SLOT_BITS-1:0]  receive_slot;
  logic [1:0]            receive_flit;
  logic                  start;
  logic                  follow;
  logic [SLOTS-1:0]      free_slot;
  logic [SLOT_BITS-1:0]  free_index;
  logic [SLOTS-1:0]      allocate;

  assign in_beat  = in_valid && (in_kind == KIND_VALUE || in_kind == KIND_HEADER);
  assign in_write = in_valid && (in_kind == KIND_WRITE);
  assign start    = in_write || (in_beat && !receiving);
  assign follow   = in_beat && receiving;

  // Lowest free slot
  always_comb begin
    free_slot  = '0;
    free_index = '0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (!occupied[j]) begin
        free_slot  = SLOTS'(1) << j;
        free_index = SLOT_BITS'(j);
      end
    end
  end

  assign allocate = start ? free_slot : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      receiving <= 1'b0;
    end else if (start && in_beat) begin
      receiving <= 1'b1;
    end else if (follow && receive_flit == 2'd3) begin
      receiving <= 1'b0;
    end

    if (start && in_beat) begin
      receive_slot <= free_index;
      receive_flit <= 2'd1;
    end else if (follow) begin
      receive_flit <= receive_flit + 2'd1;
    end
  end

  // Flit store, one clock gate for each flit and one for each slot header
  logic [BEAT_FLITS-1:0] flit_write [SLOTS];

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      flit_write[j]    = '0;
      flit_write[j][0] = allocate[j];
      for (int f = 1; f < BEAT_FLITS; f++) begin
        flit_write[j][f] = follow && receive_slot == SLOT_BITS'(j) && receive_flit == 2'(f);
      end
    end
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic                 slot_clk;
    logic [1:0]           slot_kind;
    logic [2:0]           slot_stream;
    tile_sideband_t       slot_sideband;
    logic                 slot_last;
    logic [FLIT_BITS-1:0] flit_data [BEAT_FLITS];
    logic [3:0]           flit_mask [BEAT_FLITS];

    for (genvar f = 0; f < BEAT_FLITS; f++) begin : g_flit
      logic                 flit_clk;
      logic [FLIT_BITS-1:0] flit_word;
      logic [3:0]           flit_enables;

      wde_clock_gate u_flit_gate (
        .clk         (clk),
        .enable      (flit_write[j][f]),
        .test_enable (scan_en),
        .gated_clk   (flit_clk)
      );

      always_ff @(posedge flit_clk) begin
        flit_word    <= in_data;
        flit_enables <= in_user[3:0];
      end

      assign flit_data[f] = flit_word;
      assign flit_mask[f] = flit_enables;
    end

    assign data[j] = {flit_data[3], flit_data[2], flit_data[1], flit_data[0]};
    assign mask[j] = {flit_mask[3], flit_mask[2], flit_mask[1], flit_mask[0]};

    wde_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (allocate[j]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_kind     <= in_kind;
      slot_stream   <= in_user[7:5];
      slot_sideband <= in_user[31:9];
      slot_last     <= in_user[4];
    end

    assign kind[j]     = slot_kind;
    assign stream[j]   = slot_stream;
    assign sideband[j] = slot_sideband;
    assign last[j]     = slot_last;
  end

  // ==========================================================================
  // Drain by kind
  // ==========================================================================

  logic [SLOTS-1:0] is_value;
  logic [SLOTS-1:0] is_header;
  logic [SLOTS-1:0] is_write;
  logic [SLOTS-1:0] complete;
  logic [SLOTS-1:0] blocked;
  logic [SLOTS-1:0] waits;
  logic [SLOTS-1:0] known_stream;
  logic [SLOTS-1:0] discard;
  logic [SLOTS-1:0] header_oldest;
  logic [SLOTS-1:0] header_pick;
  logic [SLOTS-1:0] value_oldest;
  logic [SLOTS-1:0] value_candidate;
  logic [SLOTS-1:0] value_pick;
  logic [SLOTS-1:0] value_done;
  logic [SLOTS-1:0] write_oldest;
  logic [SLOTS-1:0] write_pick;
  logic [SLOTS-1:0] release_slot;
  logic [SLOTS-1:0] behind_write;

  for (genvar j = 0; j < SLOTS; j++) begin : g_class
    assign is_value[j]     = occupied[j] && kind[j] == KIND_VALUE;
    assign is_header[j]    = occupied[j] && kind[j] == KIND_HEADER;
    assign is_write[j]     = occupied[j] && kind[j] == KIND_WRITE;
    assign complete[j]     = flits[j][2];
    assign waits[j]        = pending_valid && after_pending[j];
    assign known_stream[j] = stream[j] < 3'(DECODERS);
  end

  // A beat never passes an older write that is still in the FIFO
  always_comb begin
    blocked       = '0;
    header_oldest = is_header;
    value_oldest  = is_value;
    write_oldest  = is_write;
    for (int j = 0; j < SLOTS; j++) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (i != j && older[i][j]) begin
          if (is_write[i]) begin
            blocked[j]      = 1'b1;
            write_oldest[j] = 1'b0;
          end
          if (is_header[i]) begin
            header_oldest[j] = 1'b0;
          end
          if (is_value[i] && stream[i] == stream[j]) begin
            value_oldest[j] = 1'b0;
          end
        end
      end
    end
  end

  // Beats of a stopped lane and of unknown sub-streams are dropped
  for (genvar j = 0; j < SLOTS; j++) begin : g_discard
    assign discard[j] = complete[j] && (is_value[j] || is_header[j])
                      && ((is_value[j] && !known_stream[j]) || (!active && !blocked[j] && !waits[j]));
  end

  // Header beats, in order
  for (genvar j = 0; j < SLOTS; j++) begin : g_header
    assign header_pick[j] = active && header_oldest[j] && complete[j] && !blocked[j] && header_free;
  end

  // Value words, in order within each sub-stream
  // Only the oldest value beat of a sub-stream is a candidate, so each
  // sub-stream drains one word a cycle into its own staging register and the
  // four drain side by side.
  for (genvar j = 0; j < SLOTS; j++) begin : g_value
    assign value_candidate[j] = active && value_oldest[j] && known_stream[j] && !blocked[j]
                              && (flits[j] > 3'(drained[j][2:1])) && stage_ready[stream[j][SELECT_BITS-1:0]];
  end

  assign value_pick = value_candidate;

  for (genvar j = 0; j < SLOTS; j++) begin : g_done
    assign value_done[j] = value_pick[j] && drained[j] == 3'd7;
    assign write_pick[j] = write_oldest[j] && write_free;
  end

  assign release_slot = discard | header_pick | value_done | write_pick;

  // Slots newer than the write that moves to the pending register
  always_comb begin
    behind_write = '0;
    for (int j = 0; j < SLOTS; j++) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (i != j && write_pick[i] && older[i][j]) begin
          behind_write[j] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Slot control
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (reset) begin
        occupied[j] <= 1'b0;
      end else if (allocate[j]) begin
        occupied[j] <= 1'b1;
      end else if (release_slot[j]) begin
        occupied[j] <= 1'b0;
      end

      if (allocate[j]) begin
        flits[j] <= in_write ? 3'd4 : 3'd1;
      end else if (follow && receive_slot == SLOT_BITS'(j)) begin
        flits[j] <= flits[j] + 3'd1;
      end

      if (allocate[j]) begin
        drained[j] <= 3'd0;
      end else if (value_pick[j]) begin
        drained[j] <= drained[j] + 3'd1;
      end

      if (allocate[j]) begin
        after_pending[j] <= (pending_valid && !pending_apply) || write_load;
      end else if (pending_apply) begin
        after_pending[j] <= 1'b0;
      end else if (behind_write[j]) begin
        after_pending[j] <= 1'b1;
      end

      // Age matrix, row i older than column j
      for (int i = 0; i < SLOTS; i++) begin
        if (allocate[j]) begin
          older[i][j] <= occupied[i];
        end else if (allocate[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Drain data
  // ==========================================================================

  always_comb begin
    stage_load           = '0;
    header_data          = '0;
    header_mask          = '0;
    header_sideband      = '0;
    header_last          = 1'b0;
    header_after_pending = 1'b0;
    write_command        = '0;
    for (int d = 0; d < DECODERS; d++) begin
      stage_word[d] = '0;
    end
    for (int j = 0; j < SLOTS; j++) begin
      for (int d = 0; d < DECODERS; d++) begin
        if (value_pick[j] && stream[j][SELECT_BITS-1:0] == SELECT_BITS'(d)) begin
          stage_load[d] = 1'b1;
          stage_word[d] = stage_word[d] | data[j][STREAM_WORD_BITS*drained[j] +: STREAM_WORD_BITS];
        end
      end
      header_data     = header_data | ({BEAT_BITS{header_pick[j]}} & data[j]);
      header_mask     = header_mask | ({HEADER_WORDS{header_pick[j]}} & mask[j]);
      header_sideband = header_sideband | ({SIDEBAND_BITS{header_pick[j]}} & sideband[j]);
      header_last     = header_last | (header_pick[j] & last[j]);
      header_after_pending = header_after_pending | (header_pick[j] & after_pending[j]);
      write_command   = write_command | ({64{write_pick[j]}} & data[j][63:0]);
    end
    header_after_pending = header_after_pending && pending_valid && !pending_apply;
  end

  assign header_load = |header_pick;
  assign write_load  = |write_pick;

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [2:0] credit_count;
  logic [2:0] credit_total;

  always_comb begin
    credit_total = credit_count;
    for (int j = 0; j < SLOTS; j++) begin
      credit_total = credit_total + 3'(release_slot[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= '0;
      lnk_credit   <= 1'b0;
    end else begin
      credit_count <= credit_total - 3'(credit_total != '0);
      lnk_credit   <= credit_total != '0;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign older_header = |(is_header & ~after_pending);
  assign empty        = !(|occupied) && !in_valid && !receiving;

  // ==========================================================================
  // Overrun check
  // ==========================================================================

  // The flag feeds only the assertion, so synthesis removes it with it. It
  // keeps the check quiet from a random start until a reset has acted.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && start) begin
      assert (|free_slot)
        else $error("a beat or write reached the link FIFO with every slot occupied");
    end
  end

endmodule
