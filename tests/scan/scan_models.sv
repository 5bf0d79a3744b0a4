// ============================================================================
// scan_models.sv
// Scan flop and clock gate models for the shift simulation
// ============================================================================

`timescale 1ns/1ps

// The output delay keeps a zero-delay clock tree from racing the chain.
module SDFHx1_ASAP7_75t_L (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_L (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module SDFHx2_ASAP7_75t_SL (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx1_ASAP7_75t_SL (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module ICGx1_ASAP7_75t_SL (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

// Stronger clock gates, which the threshold voltage swaps and resizing on
// the routed lane may choose (run 018 has one ICGx3_ASAP7_75t_SL), behave
// as ICGx1.
`define SCAN_ICG_MODEL(NAME) \
module NAME (output logic GCLK, input logic ENA, SE, CLK); \
  logic enable_latch; \
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`SCAN_ICG_MODEL(ICGx2_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx3_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx4_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx5_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx3_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx4_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx5_ASAP7_75t_SL)
