// Behavioural model of the fakeram7_128x64 macro

module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [6:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:127];

  // Stuck cell for MBIST runs
  // With +sram_faults, the last row of half the macros in slices 1, 2, 4 and 5 reads one bit as stuck: even
  // macro indices in slices 1 and 4, odd ones in slices 2 and 5. Slices 1 and 2 read it as 0, slices 4 and 5
  // as 1, and slices 0 and 3 stay clean, so every collar meets both values. The slice and the macro index
  // (the memory code) come from the instance name. Without the plusarg the model is a plain macro.
  reg [63:0] stuck_clear;
  reg [63:0] stuck_set;

  initial begin : place_fault
    string path;
    int    slice;
    int    macro;
    int    level;
    slice = -1;
    macro = -1;
    level = -1;
    stuck_clear = '0;
    stuck_set = '0;
    path = $sformatf("%m");

    // Find the slice and the memory in the path
    for (int i = 0; i < path.len(); i++) begin
      if (i + 9 <= path.len() && path.substr(i, i + 7) == "u_slice_") slice = path.getc(i + 8) - "0";
      if (i + 7 <= path.len() && path.substr(i, i + 4) == "node[") level = path.getc(i + 5) - "0";
      if (i + 21 <= path.len() && path.substr(i, i + 20) == "u_destination_memory.") macro = 1 + level;
      if (i + 16 <= path.len() && path.substr(i, i + 15) == "u_source_memory.") macro = 9 + level;
      if (i + 16 <= path.len() && path.substr(i, i + 15) == "u_tenant_memory.") macro = 0;
      if (i + 15 <= path.len() && path.substr(i, i + 14) == "u_route_memory.") macro = 17;
      if (i + 16 <= path.len() && path.substr(i, i + 15) == "u_policy_memory.") macro = 18;
      if (i + 15 <= path.len() && path.substr(i, i + 14) == "u_group_memory.") macro = 19;
    end

    // Plant the cell
    if ($test$plusargs("sram_faults") && slice >= 0 && macro >= 0
        && (((slice == 1 || slice == 4) && macro % 2 == 0) || ((slice == 2 || slice == 5) && macro % 2 == 1))) begin
      stuck_clear[(3 * macro + slice) % 64] = 1'b1;
      if (slice >= 4) stuck_set = stuck_clear;
      $display("%m: bit %0d of row 127 reads as %0d", (3 * macro + slice) % 64, slice >= 4);
    end
  end

  // Read before write: a write cycle returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      if (addr_in == 7'd127)
        rd_out <= (mem[addr_in] & ~stuck_clear) | stuck_set;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
