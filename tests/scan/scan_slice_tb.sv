// Slice scan shift testbench
`timescale 1ns/1ps

module scan_slice_tb;

  import rlu_pkg::*;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam real CORE_PERIOD = 0.833;
  localparam int PATTERN_BITS = 48;
  localparam int TAIL_BITS = 8;
  localparam int SHIFT_CYCLES = MAX_CHAIN_LENGTH + PATTERN_BITS + TAIL_BITS;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        op_valid = 1'b0;
  logic [1:0]  op_kind = '0;
  logic        op_port = 1'b0;
  logic        op_lane = 1'b0;
  logic [95:0] op_data = '0;
  logic        res_valid;
  logic        res_port;
  logic        res_lane;
  logic [39:0] res_data;
  logic        tab_rvalid;
  logic [63:0] tab_rdata;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic [19:0] bist_fail_map;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  rlu_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_valid      (op_valid),
    .op_kind       (op_kind),
    .op_port       (op_port),
    .op_lane       (op_lane),
    .op_data       (op_data),
    .res_valid     (res_valid),
    .res_port      (res_port),
    .res_lane      (res_lane),
    .res_data      (res_data),
    .tab_rvalid    (tab_rvalid),
    .tab_rdata     (tab_rdata),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail_map (bist_fail_map),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int errors = 0;
  logic [SHIFT_CYCLES-1:0] stimulus [CHAINS];
  logic [SHIFT_CYCLES-1:0] observed [CHAINS];

  task automatic pulse(real period);
    #(period / 2);
    clk = 1'b1;
    #(period / 2);
    clk = 1'b0;
  endtask

  // Bit t of a chain's stimulus enters it at edge t: a lone one, the chain number, 0011 repeated, then zeros.
  // Output bit t is taken late in the low phase before edge t, once the lockup latch has passed it.
  function automatic logic stimulus_bit(int chain, int t);
    if (t == 0)
      return 1'b1;
    if (t >= 8 && t < 14)
      return chain[t - 8];
    if (t < 16 || t >= PATTERN_BITS)
      return 1'b0;
    return ((t - 16) % 4) >= 2;
  endfunction

  // Write one table word through the operation bus and wait for its acknowledge
  task automatic table_write(logic [4:0] memory, logic [7:0] row, logic [63:0] data);
    int waited = 0;
    op_valid = 1'b1;
    op_kind = OP_WRITE;
    op_data = '0;
    op_data[OP_MEMORY_HI:OP_MEMORY_LO] = memory;
    op_data[OP_ROW_HI:OP_ROW_LO] = row;
    op_data[63:0] = data;
    pulse(CORE_PERIOD);
    op_valid = 1'b0;
    while (tab_rvalid !== 1'b1 && waited < 100) begin
      pulse(CORE_PERIOD);
      waited++;
    end
    if (tab_rvalid !== 1'b1) begin
      $display("FAIL: no tab_rvalid for the write of memory %0d row %0d", memory, row);
      errors++;
    end
    pulse(CORE_PERIOD);
  endtask

  initial begin
    logic [39:0] expected;
    logic [95:0] request;
    int results;

    // Shift the pattern through every chain
    $display("scan_slice: %0d chains, shifting %0d cycles with test_mode and scan_en at 1", CHAINS, SHIFT_CYCLES);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int t = 0; t < SHIFT_CYCLES; t++)
        stimulus[chain][t] = stimulus_bit(chain, t);
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus[chain][t];
      #(SHIFT_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][t] = scan_out[chain];
      clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
    end

    // Compare each chain's output with the input delayed by its length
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

    // Capture once, then leave scan mode with a core reset
    $display("scan_slice: capture cycle, then reset with test_mode at 0");
    scan_en = 1'b0;
    pulse(SHIFT_PERIOD);
    test_mode = 1'b0;
    rst_n = 1'b0;
    repeat (16)
      pulse(CORE_PERIOD);
    rst_n = 1'b1;
    repeat (4)
      pulse(CORE_PERIOD);
    if (res_valid !== 1'b0 || tab_rvalid !== 1'b0 || bist_done !== 1'b0) begin
      $display("FAIL: after reset res_valid %b tab_rvalid %b bist_done %b", res_valid, tab_rvalid, bist_done);
      errors++;
    end

    // Load one tenant and one next-hop group, then look up
    $display("scan_slice: table writes and one lookup at the core clock");
    table_write(MEM_GROUP, 8'd0, {40'd0, 8'd5, 16'h0042});
    table_write(MEM_TENANT, 8'd0, {18'd0, 1'b1, 7'd0, 7'd0, 1'b0, 1'b0, TYPE_LOCAL, 7'd0, 6'd12, 14'd0});
    request = {8'h5a, 8'd0, 32'h0a01_0203, 32'hc0a8_0001, 16'h8000};
    expected = {8'h5a, TYPE_LOCAL, SOURCE_TENANT, 6'd0, 6'd12, 16'h0044};
    op_valid = 1'b1;
    op_kind = OP_LOOKUP;
    op_port = 1'b1;
    op_lane = 1'b0;
    op_data = request;
    pulse(CORE_PERIOD);
    op_valid = 1'b0;
    results = 0;
    for (int cycle = 0; cycle < 40; cycle++) begin
      if (res_valid === 1'b1) begin
        results++;
        if (res_data !== expected || res_port !== 1'b1 || res_lane !== 1'b0) begin
          $display("FAIL: lookup gave %h port %b lane %b, expected %h port 1 lane 0", res_data, res_port, res_lane,
                   expected);
          errors++;
        end
      end else if (res_valid !== 1'b0) begin
        $display("FAIL: res_valid is %b", res_valid);
        errors++;
      end
      pulse(CORE_PERIOD);
    end
    if (results != 1) begin
      $display("FAIL: %0d results for one lookup", results);
      errors++;
    end else begin
      $display("scan_slice: lookup result %h", expected);
    end

    if (errors == 0)
      $display("SCAN SLICE PASS");
    else
      $error("SCAN SLICE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
