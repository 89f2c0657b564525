// Last trie level

module rlu_trie_leaf
  import rlu_pkg::*;
(
  input  logic        node_clock,
  input  logic        search_clock,

  input  logic        enable_in,
  input  logic        found_in,
  input  logic [7:0]  index_in,
  input  logic [45:0] node_word,
  input  logic [3:0]  nibble,

  output logic        found_out,
  output logic [7:0]  index_out
);

  logic       active;
  logic       found_node;
  logic [7:0] index_node;
  logic       internal_hit;
  logic [3:0] internal_count;
  logic [4:0] full_count;
  logic       external_hit;
  logic       hit;
  logic [4:0] offset;
  logic [7:0] result_base;
  logic       found_search;
  logic [7:0] index_search;

  // Walk state at the node read
  always_ff @(posedge node_clock) begin
    active <= enable_in;
    found_node <= found_in;
    index_node <= index_in;
  end

  // First cycle: search the node
  // The external bitmap of this level marks full-length prefixes, which sort after every internal prefix.
  rlu_node_search u_search (
    .node           (node_word[NODE_EXTERNAL_HI:0]),
    .nibble         (nibble),
    .internal_hit   (internal_hit),
    .internal_count (internal_count),
    .full_count     (full_count),
    .external_hit   (external_hit),
    .external_count ()
  );

  always_ff @(posedge search_clock) begin
    hit <= active & (internal_hit | external_hit);
    offset <= external_hit ? full_count : 5'(internal_count);
    result_base <= node_word[NODE_RESULT_HI:NODE_RESULT_LO];
    found_search <= found_node;
    index_search <= index_node;
  end

  // Second cycle: record index
  assign found_out = hit | found_search;
  assign index_out = hit ? result_base + 8'(offset) : index_search;

endmodule
