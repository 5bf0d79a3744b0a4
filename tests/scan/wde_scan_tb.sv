// ============================================================================
// wde_scan_tb.sv
// Scan shift through every chain of a lane netlist
// ============================================================================

`timescale 1ns/1ps

module wde_scan_tb;

  localparam int CHAINS = 17;
  localparam int LIMIT  = 500;
  localparam int CYCLES = LIMIT + 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0]       lengths [CHAINS];
  logic [31:0]       random = 32'h1d872b41;
  int                faults = 0;

  always #5 clk = ~clk;

  wde_lane dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .lnk_valid   (1'b0),
    .lnk_kind    (2'b0),
    .lnk_user    (32'b0),
    .lnk_data    (128'b0),
    .lnk_credit  (),
    .lane_status (),
    .row_data    (),
    .row_valid   (),
    .row_tag     (),
    .row_scale   ()
  );

  // Each stage inverts, because the scan flop has only QN.
  initial begin
    $readmemh("build/scan/lengths.hex", lengths);
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      random  = {random[30:0], random[31] ^ random[21] ^ random[1] ^ random[0]};
      scan_in = random[CHAINS-1:0] ^ random[31:31-CHAINS+1];
      sent[t] = scan_in;
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (lengths[k] == 0 || lengths[k] > LIMIT) begin
        $display("chain %0d: length %0d outside 1 to %0d", k, lengths[k], LIMIT);
        faults++;
      end else begin
        for (int t = lengths[k] + 1; t < CYCLES; t++) begin
          if (seen[t][k] !== (sent[t-lengths[k]][k] ^ lengths[k][0])) begin
            $display("chain %0d: cycle %0d shows %b, expected %b", k, t, seen[t][k], sent[t-lengths[k]][k] ^ lengths[k][0]);
            faults++;
            break;
          end
        end
      end
    end
    if (faults == 0) begin
      $display("SCAN PASS: %0d chains shifted", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d chains wrong", faults);
    end
    $finish;
  end

endmodule
