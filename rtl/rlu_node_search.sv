// Trie node search

module rlu_node_search
  import rlu_pkg::*;
(
  input  logic [30:0] node,
  input  logic [3:0]  nibble,
  output logic        internal_hit,
  output logic [3:0]  internal_count,
  output logic [4:0]  full_count,
  output logic        external_hit,
  output logic [3:0]  external_count
);

  function automatic logic [4:0] popcount(logic [30:0] bits);
    logic [4:0] sum;
    sum = 5'd0;
    for (int index = 0; index < 31; index++)
      sum = sum + 5'(bits[index]);
    return sum;
  endfunction

  logic [14:0]      internal;
  logic [15:0]      external;
  logic [3:0][3:0]  position;
  logic [3:0][14:0] below;
  logic [3:0]       hit;
  logic [3:0]       first;
  logic [3:0][3:0]  count;
  logic [15:0]      external_below;

  assign internal = node[NODE_INTERNAL_HI:NODE_INTERNAL_LO];
  assign external = node[NODE_EXTERNAL_HI:NODE_EXTERNAL_LO];

  // Bit of each prefix length inside the stride, and the bits below it
  // The masks depend on the nibble alone, which comes from a register, so they settle while the macro is read.
  assign position[0] = 4'd0;
  assign position[1] = 4'd1 + 4'(nibble[3]);
  assign position[2] = 4'd3 + 4'(nibble[3:2]);
  assign position[3] = 4'd7 + 4'(nibble[3:1]);

  for (genvar length = 0; length < 4; length++) begin : gen_length
    assign below[length] = (15'd1 << position[length]) - 15'd1;
    assign hit[length] = internal[position[length]];
    assign count[length] = 4'(popcount(31'(internal & below[length])));
  end

  // Longest match first
  assign first[3] = hit[3];
  assign first[2] = hit[2] & ~hit[3];
  assign first[1] = hit[1] & ~hit[2] & ~hit[3];
  assign first[0] = hit[0] & ~hit[1] & ~hit[2] & ~hit[3];

  assign internal_hit = |hit;

  always_comb begin
    internal_count = 4'd0;
    for (int length = 0; length < 4; length++) begin
      if (first[length])
        internal_count = internal_count | count[length];
    end
  end

  // Child bit of the nibble and the children below it
  assign external_below = (16'd1 << nibble) - 16'd1;
  assign external_hit = external[nibble];
  assign external_count = 4'(popcount(31'(external & external_below)));

  // Every internal prefix and the children below the nibble, for a full-length match at the last level
  assign full_count = popcount({internal, external & external_below});

endmodule
