// ============================================================================
// wde_decoder.sv
// Sub-stream decoder with bit buffer and value table
// ============================================================================

module wde_decoder
  import wde_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  // Sequencer
  input  logic                                    step,
  input  logic                                    needed,
  output logic                                    ready,

  // Pointer control
  input  logic                                    flush,
  input  logic                                    jump,
  output logic [COUNT_BITS-1:0]                   valid_bits,

  // Refill word from the stream buffer
  input  logic                                    refill_valid,
  input  logic [STREAM_WORD_BITS-1:0]             refill_word,

  // Limits of the stepping row, offsets of the previous step
  input  logic [CODE_LENGTHS-1:0][LIMIT_BITS-1:0] limit,
  input  logic [CODE_LENGTHS-1:0][SYMBOL_BITS-1:0] offset,
  input  logic [1:0]                              layer_late,

  // Value table writes
  input  logic                                    table_write,
  input  logic [SYMBOL_BITS-1:0]                  table_index,
  input  logic [TABLE_BITS-1:0]                   table_data,

  output logic [7:0]                              value
);

  // ==========================================================================
  // Bit buffer and refill merge
  // ==========================================================================

  logic                    decoder_clk;
  logic [BUFFER_BITS-1:0]  bits;
  logic [BUFFER_BITS-1:0]  keep_mask;
  logic [BUFFER_BITS-1:0]  placed;
  logic [BUFFER_BITS-1:0]  merged;
  logic [COUNT_BITS-1:0]   merged_count;
  logic [WINDOW_BITS-1:0]  window;

  // The refill word lands behind the valid bits before the shift, so the
  // merge depends on registers alone and stays beside the decode loop.
  assign keep_mask    = ~({BUFFER_BITS{1'b1}} >> valid_bits);
  assign placed       = {refill_word, {(BUFFER_BITS - STREAM_WORD_BITS){1'b0}}} >> valid_bits;
  assign merged       = refill_valid ? ((bits & keep_mask) | placed) : bits;
  assign merged_count = refill_valid ? valid_bits + COUNT_BITS'(STREAM_WORD_BITS) : valid_bits;

  assign window = bits[BUFFER_BITS-1 -: WINDOW_BITS];
  assign ready  = valid_bits >= COUNT_BITS'(WINDOW_BITS);

  // ==========================================================================
  // Decode loop
  // ==========================================================================

  (* keep *) logic no_match;
  (* keep *) logic take_symbol;

  logic [CODE_LENGTHS-1:0] below;
  logic [CODE_LENGTHS-1:0] length;
  logic [CODE_LENGTHS:0]   shift_select;
  logic [BUFFER_BITS-1:0]  bits_next;
  logic [COUNT_BITS-1:0]   count_next;

  // Limit comparisons
  for (genvar l = 0; l < CODE_LENGTHS; l++) begin : g_compare
    assign below[l] = {1'b0, window} < limit[l];
  end

  // Thermometer edge as one-hot length, with no match taken as length 16
  assign length[0] = below[0];
  for (genvar l = 1; l < CODE_LENGTHS - 1; l++) begin : g_edge
    assign length[l] = below[l] & ~below[l-1];
  end
  assign length[CODE_LENGTHS-1] = ~below[CODE_LENGTHS-2];

  assign no_match    = ~below[CODE_LENGTHS-1];
  assign take_symbol = step & needed;

  // Shift selects
  assign shift_select[0] = ~take_symbol;
  for (genvar l = 0; l < CODE_LENGTHS; l++) begin : g_select
    assign shift_select[l+1] = take_symbol & length[l];
  end

  // Window shift and valid count
  always_comb begin
    bits_next  = '0;
    count_next = '0;
    for (int s = 0; s <= CODE_LENGTHS; s++) begin
      bits_next  = bits_next | ({BUFFER_BITS{shift_select[s]}} & (merged << s));
      count_next = count_next | ({COUNT_BITS{shift_select[s]}} & (merged_count - COUNT_BITS'(s)));
    end
  end

  wde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take_symbol | refill_valid),
    .test_enable (scan_en),
    .gated_clk   (decoder_clk)
  );

  always_ff @(posedge clk) begin
    if (reset || flush || jump) begin
      valid_bits <= '0;
    end else begin
      valid_bits <= count_next;
    end
  end

  // ==========================================================================
  // Symbol index (t+1)
  // ==========================================================================

  logic [WINDOW_BITS-1:0]   window_late;
  logic [CODE_LENGTHS-1:0]  length_late;
  logic                     take_late;
  logic                     no_match_late;
  logic [SYMBOL_BITS-1:0]   code;
  logic [SYMBOL_BITS-1:0]   selected_offset;
  logic [SYMBOL_BITS-1:0]   index;
  logic                     read_enable;

  always_ff @(posedge decoder_clk) begin
    bits        <= bits_next;
    window_late <= window;
    length_late <= length;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      take_late <= 1'b0;
    end else begin
      take_late <= take_symbol;
    end
    no_match_late <= no_match;
  end

  // Low code bits and offset of the registered length
  always_comb begin
    code            = '0;
    selected_offset = '0;
    for (int l = 0; l < CODE_LENGTHS; l++) begin
      code            = code | ({SYMBOL_BITS{length_late[l]}} & SYMBOL_BITS'(window_late >> (CODE_LENGTHS - 1 - l)));
      selected_offset = selected_offset | ({SYMBOL_BITS{length_late[l]}} & offset[l]);
    end
  end

  // The index drives the macro pins without a flop, because the macro's own
  // input register is the t+1 stage.
  assign index       = code + selected_offset;
  assign read_enable = take_late & ~no_match_late;

  // ==========================================================================
  // Value table read and byte select (t+2)
  // ==========================================================================

  logic [TABLE_BITS-1:0] table_word;
  logic                  value_valid;
  logic [1:0]            layer_value;

  wde_table_ram u_table (
    .clk        (clk),
    .enable     (read_enable | table_write),
    .write      (table_write),
    .address    (table_write ? table_index : index),
    .write_data (table_data),
    .read_data  (table_word)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= read_enable;
    end
    layer_value <= layer_late;
  end

  assign value = value_valid ? table_word[8*layer_value +: 8] : 8'h00;

endmodule
