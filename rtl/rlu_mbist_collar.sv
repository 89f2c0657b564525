// MBIST collar

module rlu_mbist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             bist_access,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             bist_fail,

  input  logic             ram_chip_enable,
  input  logic             ram_write_enable,
  input  logic [WIDTH-1:0] ram_read_data
);

  logic check;
  logic mismatch;

  // Compare a March read in the following cycle
  always_ff @(posedge clk) begin
    if (!reset_n)
      check <= 1'b0;
    else
      check <= bist_access & ram_chip_enable & ~ram_write_enable;
  end

  assign mismatch = bist_expect ? ~&ram_read_data : |ram_read_data;

  // Sticky fail flag
  always_ff @(posedge clk) begin
    if (!reset_n || bist_clear)
      bist_fail <= 1'b0;
    else if (check && mismatch)
      bist_fail <= 1'b1;
  end

endmodule
