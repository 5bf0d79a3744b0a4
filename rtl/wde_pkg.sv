// ============================================================================
// wde_pkg.sv
// Shared constants and types of the decompression engine
// ============================================================================

package wde_pkg;

  // Bits to count from 0 to count - 1
  function automatic int index_bits(input int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  // Engine size
  localparam int DECODERS    = 4;
  localparam int LANES       = 8;
  localparam int LANE_CHAINS = 17;
  localparam int TOP_CHAINS  = 24;

  // Row and beat format
  localparam int ROW_WEIGHTS       = 32;
  localparam int BEAT_BITS         = 512;
  localparam int FLIT_BITS         = 128;
  localparam int BEAT_FLITS        = 4;
  localparam int HEADER_WORDS      = 16;
  localparam int STREAM_WORD_BITS  = 64;
  localparam int RUN_BITS          = 16;

  // Codes
  localparam int LAYERS       = 4;
  localparam int CODE_LENGTHS = 16;
  localparam int LIMIT_BITS   = 17;
  localparam int SYMBOL_BITS  = 8;
  localparam int TABLE_BITS   = 32;

  // Decoder bit buffer
  localparam int BUFFER_BITS = 128;
  localparam int COUNT_BITS  = 8;
  localparam int WINDOW_BITS = 16;

  // Stream buffer word pointers, two bits wider than the macro address
  localparam int STREAM_POINTER = 10;

  // Stream words that job ends have passed before they arrived
  localparam int STREAM_SKIP_BITS = 16;

  // Sequencer
  localparam int RANK_BITS   = 5;
  localparam int STEP_BITS   = 3;
  localparam int SELECT_BITS = index_bits(DECODERS);

  // Lane input FIFO slots, one credit each
  localparam int LINK_SLOTS = 5;

  // Link flit kinds
  localparam logic [1:0] KIND_VALUE  = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_WRITE  = 2'd2;

  // Configuration opcodes
  localparam logic [3:0] OPCODE_LIMIT = 4'd1;
  localparam logic [3:0] OPCODE_TABLE = 4'd2;
  localparam logic [3:0] OPCODE_LANE  = 4'd3;

  // Tile sideband, laid out as s_axis_tuser bits 26 to 4
  typedef struct packed {
    logic        job_end;
    logic [15:0] scale;
    logic [1:0]  layer;
    logic [3:0]  tag;
  } tile_sideband_t;

  localparam int SIDEBAND_BITS = 23;

  // Population count of a header word
  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [5:0] total;
    total = '0;
    for (int i = 0; i < 32; i++) begin
      total = total + 6'(bits[i]);
    end
    return total;
  endfunction

endpackage
