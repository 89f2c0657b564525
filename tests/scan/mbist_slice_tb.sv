// Slice MBIST testbench
`timescale 1ns/1ps

module mbist_slice_tb;

  localparam real CORE_HALF = 0.4165;
  localparam int TIMEOUT = 6000;

`ifdef EXPECTED_FAIL_MAP
  localparam logic [19:0] EXPECTED = `EXPECTED_FAIL_MAP;
`else
  localparam logic [19:0] EXPECTED = '0;
`endif

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bist_start = 1'b0;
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
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail_map (bist_fail_map),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  `include "planted_fault.svh"

  always begin
    #CORE_HALF clk = 1'b1;
    #CORE_HALF clk = 1'b0;
  end

  initial begin
    automatic int cycles = 0;
    automatic int errors = 0;

    // Reset, then one start pulse
    $display("mbist_slice: reset, then bist_start, expecting fail map %05h", EXPECTED);
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;

    // Wait for done
    while (bist_done !== 1'b1 && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (bist_done !== 1'b1) begin
      $display("FAIL: bist_done is %b after %0d cycles", bist_done, TIMEOUT);
      errors++;
    end else begin
      $display("mbist_slice: bist_done after %0d cycles, fail map %05h", cycles, bist_fail_map);
    end

    // Only the planted macro may fail, and it must
    if (bist_fail_map !== EXPECTED) begin
      $display("FAIL: fail map %05h, expected %05h", bist_fail_map, EXPECTED);
      errors++;
    end
    repeat (8) @(negedge clk);
    if (bist_done !== 1'b1 || bist_fail_map !== EXPECTED) begin
      $display("FAIL: done %b and fail map %05h do not hold", bist_done, bist_fail_map);
      errors++;
    end

    if (errors == 0)
      $display("MBIST SLICE PASS");
    else
      $error("MBIST SLICE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
