// ============================================================================
// wde_fourstate_tb.sv
// Four-state reset check of the control outputs
// ============================================================================

`timescale 1ns/1ps

module wde_fourstate_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [159:0]  scan_out;
  logic          s_axis_tready;
  logic [31:0]   m_axis_status_tdata;
  logic          m_axis_status_tvalid;
  logic          m_axis_status_tlast;
  logic [2047:0] east_row;
  logic [7:0]    east_valid;
  logic [31:0]   east_tag;
  logic [127:0]  east_scale;

  int unknown = 0;
  int checked = 0;

  always #0.5555 clk = ~clk;

  wde_top dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .scan_in              (160'b0),
    .scan_out             (scan_out),
    .s_axis_tdata         (512'b0),
    .s_axis_tkeep         (64'b0),
    .s_axis_tuser         (32'b0),
    .s_axis_tdest         (4'b0),
    .s_axis_tlast         (1'b0),
    .s_axis_tvalid        (1'b0),
    .s_axis_tready        (s_axis_tready),
    .m_axis_status_tdata  (m_axis_status_tdata),
    .m_axis_status_tvalid (m_axis_status_tvalid),
    .m_axis_status_tlast  (m_axis_status_tlast),
    .m_axis_status_tready (1'b1),
    .east_row             (east_row),
    .east_valid           (east_valid),
    .east_tag             (east_tag),
    .east_scale           (east_scale)
  );

  // Control outputs of the top and of every lane
  task automatic check(input string name, input logic [63:0] value);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      $display("UNKNOWN %s = %b at %0t", name, value, $time);
    end
  endtask

  task automatic check_all();
    check("s_axis_tready", s_axis_tready);
    check("m_axis_status_tvalid", m_axis_status_tvalid);
    check("east_valid", east_valid);
    check("u_lane_0 lnk_credit row_valid lane_status", {dut.u_lane_0.lnk_credit, dut.u_lane_0.row_valid, dut.u_lane_0.lane_status});
    check("u_lane_1 lnk_credit row_valid lane_status", {dut.u_lane_1.lnk_credit, dut.u_lane_1.row_valid, dut.u_lane_1.lane_status});
    check("u_lane_2 lnk_credit row_valid lane_status", {dut.u_lane_2.lnk_credit, dut.u_lane_2.row_valid, dut.u_lane_2.lane_status});
    check("u_lane_3 lnk_credit row_valid lane_status", {dut.u_lane_3.lnk_credit, dut.u_lane_3.row_valid, dut.u_lane_3.lane_status});
    check("u_lane_4 lnk_credit row_valid lane_status", {dut.u_lane_4.lnk_credit, dut.u_lane_4.row_valid, dut.u_lane_4.lane_status});
    check("u_lane_5 lnk_credit row_valid lane_status", {dut.u_lane_5.lnk_credit, dut.u_lane_5.row_valid, dut.u_lane_5.lane_status});
    check("u_lane_6 lnk_credit row_valid lane_status", {dut.u_lane_6.lnk_credit, dut.u_lane_6.row_valid, dut.u_lane_6.lane_status});
    check("u_lane_7 lnk_credit row_valid lane_status", {dut.u_lane_7.lnk_credit, dut.u_lane_7.row_valid, dut.u_lane_7.lane_status});
  endtask

  // Minimum reset from an unknown start, then idle
  initial begin
    repeat (8) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (2) @(posedge clk);
    repeat (30) begin
      @(negedge clk);
      check_all();
    end
    if (unknown == 0 && checked > 0) begin
      $display("FOURSTATE PASS: %0d checks, no control output unknown", checked);
    end else begin
      $display("FOURSTATE FAIL: %0d of %0d checks unknown", unknown, checked);
    end
    $finish;
  end

endmodule
