// Top scan shift testbench
`timescale 1ns/1ps

module scan_top_tb;

  import rlu_pkg::*;

  `include "chains.svh"
  `include "top_bench.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int PATTERN_BITS = 48;
  localparam int TAIL_BITS = 8;
  localparam int SHIFT_CYCLES = MAX_CHAIN_LENGTH + PATTERN_BITS + TAIL_BITS;
  localparam logic [39:0] BYPASS_PATTERN = 40'h96_a5c3_5a0f;

  logic [SHIFT_CYCLES-1:0] stimulus [CHAINS];
  logic [SHIFT_CYCLES-1:0] observed [CHAINS];

  // Bit t of a chain's stimulus enters it at edge t: a lone one, the chain number, 0011 repeated, then zeros.
  // Output bit t is taken late in the low phase before edge t, once the lockup latches have passed it.
  function automatic logic stimulus_bit(int chain, int t);
    if (t == 0)
      return 1'b1;
    if (t >= 8 && t < 14)
      return chain[t - 8];
    if (t < 16 || t >= PATTERN_BITS)
      return 1'b0;
    return ((t - 16) % 4) >= 2;
  endfunction

  initial begin
    logic [127:0] bypass;

    // Enter scan mode as the tester does
    $display("scan_top: TAP reset with TMS at 1, then SCAN_MODE");
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    tap_reset();
    tap_instruction(IR_SCAN_MODE);

    // Check that a one-bit register now stands between TDI and TDO, where IDCODE stood before
    tap_data(40, BYPASS_PATTERN, bypass);
    if (bypass[39:0] !== {BYPASS_PATTERN[38:0], 1'b0})
      fail($sformatf("SCAN_MODE data register shifted %010h for %010h", bypass[39:0], BYPASS_PATTERN));

    // Shift with all three clocks in phase and TMS at 0
    $display("scan_top: %0d chains, shifting %0d cycles on clk, csr_clk and tck", CHAINS, SHIFT_CYCLES);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int t = 0; t < SHIFT_CYCLES; t++)
        stimulus[chain][t] = stimulus_bit(chain, t);
    tms = 1'b0;
    scan_en = 1'b1;
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus[chain][t];
      #(SHIFT_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][t] = scan_out[chain];
      clk = 1'b1;
      csr_clk = 1'b1;
      tck = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
      csr_clk = 1'b0;
      tck = 1'b0;
    end

    // Compare each chain's output with its input delayed by the chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic int first = -1;
      for (int t = CHAIN_LENGTH[chain]; t < SHIFT_CYCLES; t++)
        if (observed[chain][t] !== (stimulus[chain][t - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain])) begin
          mismatches++;
          if (first < 0)
            first = t;
        end
      if (mismatches == 0) begin
        $display("chain %0d: length %0d, %s, PASS", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverting" : "not inverting");
      end else begin
        $display("chain %0d: length %0d, FAIL: %0d of %0d bits wrong, first at shift cycle %0d", chain,
                 CHAIN_LENGTH[chain], mismatches, SHIFT_CYCLES - CHAIN_LENGTH[chain], first);
        errors++;
      end
    end

    // Capture on clk alone
    $display("scan_top: capture cycle on clk");
    scan_en = 1'b0;
    #(SHIFT_PERIOD / 2);
    clk = 1'b1;
    #(SHIFT_PERIOD / 2);
    clk = 1'b0;

    // Leave scan mode: TMS at 1 and all three resets, trst_n released first
    $display("scan_top: leaving scan mode with trst_n, rst_n and csr_rst_n");
    tms = 1'b1;
    trst_n = 1'b0;
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    #(2 * TCK_HALF);
    trst_n = 1'b1;
    core_running = 1;
    register_running = 1;
    repeat (4) @(posedge csr_clk);
    core_cycles(16);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge csr_clk);
    csr_rst_n = 1'b1;

    // One lookup at the functional clocks
    lookup_default("after scan");

    if (errors == 0)
      $display("SCAN TOP PASS");
    else
      $error("SCAN TOP FAIL: %0d errors", errors);
    $finish;
  end

endmodule
