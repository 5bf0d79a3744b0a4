// ============================================================================
// wde_bitmap_parser.sv
// Bitmap prefix count and scatter selects of a row step
// ============================================================================

module wde_bitmap_parser
  import wde_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     scan_en,
  input  logic                                     step_late,
  input  logic [ROW_WEIGHTS-1:0]                   bitmap_late,
  input  logic [STEP_BITS-1:0]                     step_index_late,
  output logic [ROW_WEIGHTS-1:0]                   byte_enable,
  output logic [ROW_WEIGHTS-1:0][SELECT_BITS-1:0]  byte_select
);

  localparam int GROUP  = 4;
  localparam int GROUPS = ROW_WEIGHTS / GROUP;
  localparam int LEVELS = index_bits(GROUPS);

  logic [ROW_WEIGHTS-1:0][RANK_BITS-1:0]   rank;
  logic [ROW_WEIGHTS-1:0]                  enable_next;
  logic [ROW_WEIGHTS-1:0][SELECT_BITS-1:0] select_next;
  logic [GROUPS-1:0][RANK_BITS-1:0]        group_sum [LEVELS+1];
  logic [GROUPS-1:0][RANK_BITS-1:0]        group_base;
  logic [ROW_WEIGHTS-1:0][1:0]             local_rank;

  // Nonzero weights in each group of four and below each weight in its group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_sum[0][g] = RANK_BITS'(bitmap_late[GROUP*g])   + RANK_BITS'(bitmap_late[GROUP*g+1])
                           + RANK_BITS'(bitmap_late[GROUP*g+2]) + RANK_BITS'(bitmap_late[GROUP*g+3]);
    assign local_rank[GROUP*g]   = 2'd0;
    assign local_rank[GROUP*g+1] = 2'(bitmap_late[GROUP*g]);
    assign local_rank[GROUP*g+2] = 2'(bitmap_late[GROUP*g]) + 2'(bitmap_late[GROUP*g+1]);
    assign local_rank[GROUP*g+3] = 2'(bitmap_late[GROUP*g]) + 2'(bitmap_late[GROUP*g+1])
                                 + 2'(bitmap_late[GROUP*g+2]);
  end

  // Group prefix sums in log depth
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar g = 0; g < GROUPS; g++) begin : g_node
      if (((g >> level) & 1) == 1) begin : g_add
        assign group_sum[level+1][g] = group_sum[level][g] + group_sum[level][((g >> level) << level) - 1];
      end else begin : g_pass
        assign group_sum[level+1][g] = group_sum[level][g];
      end
    end
  end

  assign group_base[0] = '0;
  for (genvar g = 1; g < GROUPS; g++) begin : g_base
    assign group_base[g] = group_sum[LEVELS][g-1];
  end

  // Rank of each weight among the nonzero weights below it
  for (genvar i = 0; i < ROW_WEIGHTS; i++) begin : g_rank
    assign rank[i] = group_base[i / GROUP] + RANK_BITS'(local_rank[i]);
  end

  // Value n of the row comes from decoder n mod DECODERS in step n / DECODERS
  for (genvar i = 0; i < ROW_WEIGHTS; i++) begin : g_weight
    assign enable_next[i] = bitmap_late[i] && (RANK_BITS'(rank[i] / DECODERS) == RANK_BITS'(step_index_late));
    assign select_next[i] = SELECT_BITS'(rank[i] % DECODERS);
  end

  logic select_clk;

  wde_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (step_late),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    byte_enable <= enable_next;
    byte_select <= select_next;
  end

endmodule
