// Top four-state reset testbench
`timescale 1ns/1ps

module xcheck_top_tb;

  import rlu_pkg::*;

  `include "top_bench.svh"

  bit watching = 0;
  int unknown = 0;

  // Control outputs after reset, every core cycle
  always @(negedge clk) begin
    if (watching && $isunknown({req0_ready, req1_ready, rsp0_valid, rsp1_valid, csr_ack, csr_err, tdo})) begin
      if (unknown < 10)
        fail($sformatf("req_ready %b%b rsp_valid %b%b csr_ack %b csr_err %b tdo %b", req1_ready, req0_ready,
                       rsp1_valid, rsp0_valid, csr_ack, csr_err, tdo));
      unknown++;
    end
  end

  initial begin
    logic [127:0] idcode;
    logic [63:0] data;
    bit error;

`ifdef FORCE_X
    // Plant an unknown on one output, to show that the check sees it
    force dut.`FORCE_X = 1'bx;
`endif

    // Power-up from all X
    $display("xcheck_top: all three resets from all X, clocks running, then release");
    power_up();
    watching = 1;
    $display("xcheck_top: resets released, watching req*_ready, rsp*_valid, csr_ack, csr_err and tdo");
    core_cycles(100);
    $display("xcheck_top: req_ready %b%b rsp_valid %b%b csr_ack %b csr_err %b tdo %b", req1_ready, req0_ready,
             rsp1_valid, rsp0_valid, csr_ack, csr_err, tdo);

    // A register read, and IDCODE through the TAP with tdo driven
    $display("xcheck_top: ID register read and IDCODE shift");
    csr_access(0, {3'd0, MEM_TOP, REG_ID}, '0, data, error);
    if (error || data !== ID_VALUE)
      fail($sformatf("ID register reads %016h, error %b", data, error));
    tap_step(0, 0, idcode[0]);
    tap_data(32, '0, idcode);
    if ($isunknown(idcode[31:0]) || idcode[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE shifted out as %08h", idcode[31:0]));
    core_cycles(20);

    if (errors == 0)
      $display("XCHECK TOP PASS");
    else
      $error("XCHECK TOP FAIL: %0d errors, an output unknown in %0d cycles", errors, unknown);
    $finish;
  end

endmodule
