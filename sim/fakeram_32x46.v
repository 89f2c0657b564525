// Behavioural model of the fakeram_32x46 macro

module fakeram_32x46 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [45:0] rd_out;
  input      [4:0]  addr_in;
  input             we_in;
  input      [45:0] wd_in;
  input             clk;
  input             ce_in;

  reg [45:0] mem [0:31];

  // Read before write: a write cycle returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
