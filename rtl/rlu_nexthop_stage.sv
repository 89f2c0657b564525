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
  logic [7:0]  product_high;
  logic [15:0] member_base;
  logic [7:0]  offset;

  // Group word register, edge 24
  // An error result reads no group, so its base and size are cleared to give next hop 0.
  always_ff @(posedge stage24_clock) begin
    base <= error ? 16'd0 : group_word[GROUP_BASE_HI:GROUP_BASE_LO];
    size <= error ? 8'd0 : group_word[GROUP_SIZE_HI:GROUP_SIZE_LO];
  end

  // Product register, edge 25
  assign product_high = 8'((24'(hash) * 24'(size)) >> 16);

  always_ff @(posedge stage25_clock) begin
    member_base <= base;
    offset <= product_high;
  end

  // Member index
  assign member = member_base + 16'(offset);

endmodule
