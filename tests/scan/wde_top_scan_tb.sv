// ============================================================================
// wde_top_scan_tb.sv
// Scan shift through every chain of the top netlist
// ============================================================================

`timescale 1ns/1ps

module wde_top_scan_tb;

  localparam int CHAINS = 160;
  localparam int LIMIT  = 500;
  localparam int MARGIN = 32;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [LIMIT + MARGIN];
  logic [CHAINS-1:0] seen [LIMIT + MARGIN];
  logic [31:0]       lengths [CHAINS];
  logic [CHAINS-1:0] valid = '0;
  string             lengths_file;
  integer            seed = 32'h1d872b41;
  int                longest = 0;
  int                cycles;
  int                faults = 0;

  always #5 clk = ~clk;

  wde_top dut (
    .clk                  (clk),
    .rst_n                (1'b1),
    .scan_en              (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .s_axis_tdata         (512'b0),
    .s_axis_tkeep         (64'b0),
    .s_axis_tuser         (32'b0),
    .s_axis_tdest         (4'b0),
    .s_axis_tlast         (1'b0),
    .s_axis_tvalid        (1'b0),
    .s_axis_tready        (),
    .m_axis_status_tdata  (),
    .m_axis_status_tvalid (),
    .m_axis_status_tlast  (),
    .m_axis_status_tready (1'b0),
    .east_row             (),
    .east_valid           (),
    .east_tag             (),
    .east_scale           ()
  );

  // Chain lengths
  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths file given");
    end
    $readmemh(lengths_file, lengths);
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(lengths[k]) || lengths[k] == 0) begin
        $display("chain %0d: missing from the stitching reports", k);
        faults++;
      end else if (lengths[k] > LIMIT) begin
        $display("chain %0d: length %0d over %0d", k, lengths[k], LIMIT);
        faults++;
      end else begin
        valid[k] = 1'b1;
        longest  = lengths[k] > longest ? lengths[k] : longest;
      end
    end
    cycles = longest + MARGIN;

    // Shift
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      scan_in = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
      sent[t] = scan_in;
    end

    // Each stage inverts, because the scan flop has only QN.
    for (int k = 0; k < CHAINS; k++) begin
      if (valid[k]) begin
        for (int t = lengths[k]; t < cycles; t++) begin
          if (seen[t][k] !== (sent[t-lengths[k]][k] ^ lengths[k][0])) begin
            $display("chain %0d: cycle %0d shows %b, expected %b", k, t, seen[t][k], sent[t-lengths[k]][k] ^ lengths[k][0]);
            faults++;
            break;
          end
        end
      end
    end

    if (faults == 0) begin
      $display("SCAN PASS: %0d chains shifted, longest %0d flops, %0d cycles", CHAINS, longest, cycles);
    end else begin
      $display("SCAN FAIL: %0d chains wrong", faults);
    end
    $finish;
  end

endmodule
