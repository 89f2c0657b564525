// Stride-4 trie

module rlu_trie
  import rlu_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic [21:6]         stage_clock,

  input  logic                root_enable,
  input  logic [6:0]          root_address,
  input  logic [31:0]         address,

  output logic [7:0]          node_enable,
  output logic [7:0][6:0]     node_address,
  input  logic [7:0][45:0]    node_words,

  output logic                found,
  output logic [7:0]          index
);

  assign node_enable[0] = root_enable;
  assign node_address[0] = root_address;

  for (genvar level = 0; level < TRIE_LEVELS; level++) begin : gen_level
    // Address bits not yet searched, at the node read
    logic [31 - 4 * level:0] remaining;
    logic                    found_above;
    logic [7:0]              index_above;
    logic                    found_level;
    logic [7:0]              index_level;

    if (level == 0) begin : gen_root
      assign remaining = address;
      assign found_above = 1'b0;
      assign index_above = 8'd0;
    end else begin : gen_carry
      always_ff @(posedge stage_clock[6 + 2 * level]) begin
        remaining <= gen_level[level - 1].gen_inner.rest;
      end

      assign found_above = gen_level[level - 1].found_level;
      assign index_above = gen_level[level - 1].index_level;
    end

    if (level < TRIE_LEVELS - 1) begin : gen_inner
      logic [27 - 4 * level:0] rest;

      always_ff @(posedge stage_clock[7 + 2 * level]) begin
        rest <= remaining[27 - 4 * level:0];
      end

      rlu_trie_level #(
        .FIRST (level == 0)
      ) u_level (
        .clk           (clk),
        .reset_n       (reset_n),
        .node_clock    (stage_clock[6 + 2 * level]),
        .search_clock  (stage_clock[7 + 2 * level]),
        .enable_in     (node_enable[level]),
        .found_in      (found_above),
        .index_in      (index_above),
        .node_word     (node_words[level]),
        .nibble        (remaining[31 - 4 * level:28 - 4 * level]),
        .child_enable  (node_enable[level + 1]),
        .child_address (node_address[level + 1]),
        .found_out     (found_level),
        .index_out     (index_level)
      );
    end else begin : gen_last
      rlu_trie_leaf u_leaf (
        .node_clock   (stage_clock[6 + 2 * level]),
        .search_clock (stage_clock[7 + 2 * level]),
        .enable_in    (node_enable[level]),
        .found_in     (found_above),
        .index_in     (index_above),
        .node_word    (node_words[level]),
        .nibble       (remaining),
        .found_out    (found_level),
        .index_out    (index_level)
      );
    end
  end

  assign found = gen_level[TRIE_LEVELS - 1].found_level;
  assign index = gen_level[TRIE_LEVELS - 1].index_level;

endmodule
