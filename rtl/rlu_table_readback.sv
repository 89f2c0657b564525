// Table read-back register of one trie

module rlu_table_readback #(
  parameter int WORDS = 8
) (
  input  logic                   clk,
  input  logic                   scan_en,

  input  logic [WORDS-1:0]       select,
  input  logic [WORDS-1:0][63:0] words,

  output logic [63:0]            word
);

  logic        load;
  logic        load_clock;
  logic [63:0] selected;

  // Pick the finished macro's word
  always_comb begin
    selected = '0;
    for (int index = 0; index < WORDS; index++) begin
      if (select[index])
        selected = selected | words[index];
    end
  end

  // Register it beside the columns
  assign load = |select;

  rlu_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clock (load_clock)
  );

  always_ff @(posedge load_clock) begin
    word <= selected;
  end

endmodule
