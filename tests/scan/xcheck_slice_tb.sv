// Slice four-state reset testbench
`timescale 1ns/1ps

module xcheck_slice_tb;

  localparam real CORE_HALF = 0.4165;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        res_valid;
  logic        res_port;
  logic        res_lane;
  logic [39:0] res_data;
  logic        tab_rvalid;
  logic [63:0] tab_rdata;
  logic        bist_done;
  logic [19:0] bist_fail_map;
  logic [7:0]  scan_out;

  rlu_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_valid      (1'b0),
    .op_kind       (2'd0),
    .op_port       (1'b0),
    .op_lane       (1'b0),
    .op_data       (96'd0),
    .res_valid     (res_valid),
    .res_port      (res_port),
    .res_lane      (res_lane),
    .res_data      (res_data),
    .tab_rvalid    (tab_rvalid),
    .tab_rdata     (tab_rdata),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail_map (bist_fail_map),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always begin
    #CORE_HALF clk = 1'b1;
    #CORE_HALF clk = 1'b0;
  end

  initial begin
    automatic int unknown = 0;

`ifdef FORCE_X
    // Plant an unknown on one output, to show that the check sees it
    force dut.`FORCE_X = 1'bx;
`endif

    // Hold the slice reset for 16 cycles from an unknown start
    $display("xcheck_slice: rst_n low for 16 cycles from all X");
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Watch the control outputs for the depth of the pipeline and more
    $display("xcheck_slice: rst_n released, watching res_valid, tab_rvalid and bist_done for 64 cycles");
    repeat (64) begin
      @(negedge clk);
      if ($isunknown({res_valid, tab_rvalid, bist_done})) begin
        if (unknown < 10)
          $display("FAIL at %0.3f ns: res_valid %b tab_rvalid %b bist_done %b", $realtime, res_valid, tab_rvalid,
                   bist_done);
        unknown++;
      end
    end
    $display("xcheck_slice: after reset res_valid %b tab_rvalid %b bist_done %b", res_valid, tab_rvalid, bist_done);

    if (unknown == 0)
      $display("XCHECK SLICE PASS");
    else
      $error("XCHECK SLICE FAIL: an output was unknown in %0d cycles", unknown);
    $finish;
  end

endmodule
