// Table memory with collar

module rlu_memory #(
  parameter int ADDRESS_BITS = 7,
  parameter int WIDTH = 64
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_mode,

  input  logic                    lookup_enable,
  input  logic [ADDRESS_BITS-1:0] lookup_address,

  input  logic                    table_access,
  input  logic                    table_write,
  input  logic [ADDRESS_BITS-1:0] table_row,
  input  logic [WIDTH-1:0]        table_data,

  input  logic                    bist_access,
  input  logic                    bist_expect,
  input  logic                    bist_clear,
  output logic                    bist_fail,

  output logic [WIDTH-1:0]        read_data
);

  logic                    chip_enable;
  logic                    write_enable;
  logic [ADDRESS_BITS-1:0] address;

  // Share the port between lookups and table accesses
  // An access takes a lookup's slot, so the two never meet. March steps arrive as table accesses too.
  // Hold the macro idle in test mode, so that scan shift writes no random words and draws no macro current.
  assign chip_enable = ~test_mode & (lookup_enable | table_access);
  assign write_enable = table_access & table_write;
  assign address = table_access ? table_row : lookup_address;

  rlu_mbist_collar #(
    .WIDTH (WIDTH)
  ) u_collar (
    .clk              (clk),
    .reset_n          (reset_n),
    .bist_access      (bist_access),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail),
    .ram_chip_enable  (chip_enable),
    .ram_write_enable (write_enable),
    .ram_read_data    (read_data)
  );

  // Macro for this shape
  if (ADDRESS_BITS == 5 && WIDTH == 46) begin : gen_32x46
    rlu_sram_32x46 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (table_data),
      .read_data    (read_data)
    );
  end else if (ADDRESS_BITS == 7 && WIDTH == 64) begin : gen_128x64
    rlu_sram_128x64 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (table_data),
      .read_data    (read_data)
    );
  end else if (ADDRESS_BITS == 8 && WIDTH == 64) begin : gen_256x64
    rlu_sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (table_data),
      .read_data    (read_data)
    );
  end else if (ADDRESS_BITS == 8 && WIDTH == 34) begin : gen_256x34
    rlu_sram_256x34 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (table_data),
      .read_data    (read_data)
    );
  end

endmodule
