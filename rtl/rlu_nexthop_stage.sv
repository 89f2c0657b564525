// Next-hop member stage

module rlu_nexthop_stage
  import rlu_pkg::*;
(
  input  logic        stage24_clock,
  input  logic        stage25_clock,

  input  logic        error,
  input  logic [23:0] group_word,
  input  logic [15:0] hash,
  output logic [15:0] member
);

  logic [15:0] base;
  logic [7:0]  size;
  logic [15:0] member_base;
  logic [19:4] product_low;
  logic [19:0] product_high;
  logic [23:0] product;

  // Group word register, edge 24
  // An error result reads no group, so its base and size are cleared to give next hop 0.
  always_ff @(posedge stage24_clock) begin
    base <= error ? 16'd0 : group_word[GROUP_BASE_HI:GROUP_BASE_LO];
    size <= error ? 8'd0 : group_word[GROUP_SIZE_HI:GROUP_SIZE_LO];
  end

  // Product register, edge 25
  // The product is kept as two 16 x 4 partial products and summed in the next cycle, which has room for it
  // beside the member add. A whole 16 x 8 multiply left no margin in one cycle. The low product's bits 3:0 never
  // carry into the member index, so they are not stored.
  always_ff @(posedge stage25_clock) begin
    member_base <= base;
    product_low <= 16'((20'(hash) * 20'(size[3:0])) >> 4);
    product_high <= 20'(hash) * 20'(size[7:4]);
  end

  // Member index
  assign product = {4'd0, product_low, 4'd0} + {product_high, 4'd0};
  assign member = member_base + 16'(product[23:16]);

endmodule
