// Top MBIST through the TAP testbench
`timescale 1ns/1ps

module mbist_top_tb;

  import rlu_pkg::*;

  `include "top_bench.svh"
  `include "planted_fault.svh"

  localparam int STATUS_BITS = 2 + SLICES * MACROS_PER_SLICE;
  localparam int READS = 20;

`ifdef EXPECTED_FAIL_MAP
  localparam logic [SLICES*MACROS_PER_SLICE-1:0] EXPECTED = `EXPECTED_FAIL_MAP;
`else
  localparam logic [SLICES*MACROS_PER_SLICE-1:0] EXPECTED = '0;
`endif

  initial begin
    logic [127:0] status;
    logic unused;
    int reads;

    // Power-up, then MBIST_START with a 1 in its register
    $display("mbist_top: power-up, then MBIST_START through the TAP");
    power_up();
    tap_step(0, 0, unused);
    tap_instruction(IR_MBIST_START);
    tap_data(1, 128'd1, status);

    // Poll MBIST_STATUS until done
    tap_instruction(IR_MBIST_STATUS);
    reads = 0;
    do begin
      tap_data(STATUS_BITS, '0, status);
      reads++;
      $display("mbist_top: status read %0d, started %b done %b", reads, status[0], status[1]);
    end while (status[1] !== 1'b1 && reads < READS);
    if (status[1:0] !== 2'b11)
      fail($sformatf("MBIST_STATUS shows started %b done %b after %0d reads", status[0], status[1], reads));

    // Only the planted macro may fail, and it must
    $display("mbist_top: fail map %030h", status[STATUS_BITS-1:2]);
    if (status[STATUS_BITS-1:2] !== EXPECTED)
      fail($sformatf("fail map %030h, expected %030h", status[STATUS_BITS-1:2], EXPECTED));

    if (errors == 0)
      $display("MBIST TOP PASS");
    else
      $error("MBIST TOP FAIL: %0d errors", errors);
    $finish;
  end

endmodule
