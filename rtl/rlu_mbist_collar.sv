// MBIST collar

module rlu_mbist_collar #(
  parameter int ADDRESS_BITS = 7,
  parameter int WIDTH = 64
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_mode,

  input  logic                    bist_select,
  input  logic                    bist_access,
  input  logic                    bist_write,
  input  logic [7:0]              bist_address,
  input  logic                    bist_pattern,
  input  logic                    bist_expect,
  input  logic                    bist_clear,
  output logic                    bist_fail,

  input  logic                    chip_enable,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [WIDTH-1:0]        write_data,

  output logic                    ram_chip_enable,
  output logic                    ram_write_enable,
  output logic [ADDRESS_BITS-1:0] ram_address,
  output logic [WIDTH-1:0]        ram_write_data,
  input  logic [WIDTH-1:0]        ram_read_data
);

  logic in_range;
  logic bist_enable;
  logic check;
  logic mismatch;

  // Skip March addresses beyond this macro
  assign in_range = (bist_address >> ADDRESS_BITS) == 8'd0;
  assign bist_enable = bist_access & in_range;

  // Macro inputs
  // Hold the macro idle in test mode, so that scan shift neither writes random words into the tables nor draws
  // macro current on every shift cycle.
  assign ram_chip_enable = ~test_mode & (bist_select ? bist_enable : chip_enable);
  assign ram_write_enable = bist_select ? bist_write : write_enable;
  assign ram_address = bist_select ? bist_address[ADDRESS_BITS-1:0] : address;
  assign ram_write_data = bist_select ? {WIDTH{bist_pattern}} : write_data;

  // Compare the read word in the following cycle
  always_ff @(posedge clk) begin
    if (!reset_n)
      check <= 1'b0;
    else
      check <= bist_select & ram_chip_enable & ~bist_write;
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
