// Trie level

module rlu_trie_level
  import rlu_pkg::*;
#(
  parameter bit FIRST = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        node_clock,
  input  logic        search_clock,

  input  logic        enable_in,
  input  logic        found_in,
  input  logic [7:0]  index_in,
  input  logic [45:0] node_word,
  input  logic [3:0]  nibble,

  output logic        child_enable,
  output logic [6:0]  child_address,
  output logic        found_out,
  output logic [7:0]  index_out
);

  logic       active;
  logic       internal_hit;
  logic [3:0] internal_count;
  logic       external_hit;
  logic [3:0] external_count;
  logic       proceed;
  logic       hit;
  logic [3:0] hit_count;
  logic [3:0] child_count;
  logic [6:0] child_base;
  logic [7:0] result_base;
  logic [7:0] result_index;

  // Walk state at the node read
  always_ff @(posedge clk) begin
    if (!reset_n)
      active <= 1'b0;
    else
      active <= enable_in;
  end

  // First cycle: search the node
  rlu_node_search u_search (
    .node           (node_word[NODE_EXTERNAL_HI:0]),
    .nibble         (nibble),
    .internal_hit   (internal_hit),
    .internal_count (internal_count),
    .full_count     (),
    .external_hit   (external_hit),
    .external_count (external_count)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      proceed <= 1'b0;
    else
      proceed <= active & external_hit;
  end

  always_ff @(posedge search_clock) begin
    hit <= active & internal_hit;
    hit_count <= internal_count;
    child_count <= external_count;
    child_base <= node_word[NODE_CHILD_HI:NODE_CHILD_LO];
    result_base <= node_word[NODE_RESULT_HI:NODE_RESULT_LO];
  end

  // Second cycle: child address and match update
  assign child_enable = proceed;
  assign child_address = child_base + 7'(child_count);
  assign result_index = result_base + 8'(hit_count);

  if (FIRST) begin : gen_first
    assign found_out = hit;
    assign index_out = result_index;
  end else begin : gen_later
    logic       found_node;
    logic [7:0] index_node;
    logic       found_search;
    logic [7:0] index_search;

    // Carry the match of the levels above
    always_ff @(posedge node_clock) begin
      found_node <= found_in;
      index_node <= index_in;
    end

    always_ff @(posedge search_clock) begin
      found_search <= found_node;
      index_search <= index_node;
    end

    assign found_out = hit | found_search;
    assign index_out = hit ? result_index : index_search;
  end

endmodule
