// Table access port

module rlu_table_port
  import rlu_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                op_valid,
  input  logic [1:0]          op_kind,
  input  logic [76:0]         op_data,

  input  logic                bist_select,
  input  logic                bist_write,
  input  logic [7:0]          bist_address,
  input  logic                bist_pattern,
  input  logic                bist_access,

  output logic [19:0]         access,
  output logic                write,
  output logic [7:0]          row,
  output logic [63:0]         data,

  input  logic [45:0]         tenant_word,
  input  logic [63:0]         route_word,
  input  logic [33:0]         policy_word,
  input  logic [63:0]         group_word,

  output logic [7:0]          destination_select,
  output logic [7:0]          source_select,
  input  logic [63:0]         destination_word,
  input  logic [63:0]         source_word,

  output logic                tab_rvalid,
  output logic [63:0]         tab_rdata
);

  // Edge at which each memory is read, counted like the lookup pipeline
  function automatic int access_edge(int code);
    if (code == 0)
      return 5;
    if (code <= 16)
      return 6 + 2 * ((code - 1) % 8);
    if (code <= 18)
      return 22;
    return 23;
  endfunction

  logic        take;
  logic        hold;
  logic        hold_clock;
  logic [19:0] in_range;
  logic [4:0]  memory;
  logic [23:4] token;
  logic [19:0] done;
  logic        centre_done;
  logic [63:0] centre_word;
  logic        answered;
  logic        destination_answered;
  logic        source_answered;
  logic        load;
  logic        load_clock;
  logic [63:0] read_word;

  // Hold the access while its token runs down the pipeline
  // While MBIST runs the same register holds each March step, which then goes to every macro at once.
  assign take = op_valid & (op_kind == OP_WRITE || op_kind == OP_READ);
  assign hold = take | bist_select;

  rlu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    memory <= op_data[OP_MEMORY_HI:OP_MEMORY_LO];
    if (bist_select) begin
      row <= bist_address;
      data <= {64{bist_pattern}};
      write <= bist_write;
    end else begin
      row <= op_data[OP_ROW_HI:OP_ROW_LO];
      data <= op_data[63:0];
      write <= op_kind == OP_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      token <= '0;
    else
      token <= {token[22:4], take};
  end

  // March rows that each macro has
  assign in_range[MEM_TENANT] = row[7:5] == 3'd0;
  assign in_range[MEM_ROUTE - 1:MEM_DST_LEVEL0] = {16{~row[7]}};
  assign in_range[MEM_POLICY:MEM_ROUTE] = 2'b11;
  assign in_range[MEM_GROUP] = ~row[7];

  // Macro access as the token passes, word out one edge later
  for (genvar code = 0; code < MACROS_PER_SLICE; code++) begin : gen_code
    assign access[code] = (token[access_edge(code) - 1] && memory == 5'(code)) || (bist_access && in_range[code]);
    assign done[code] = token[access_edge(code)] && memory == 5'(code);
  end

  // Trie words, registered beside their columns
  assign destination_select = done[int'(MEM_DST_LEVEL0) +: TRIE_LEVELS];
  assign source_select = done[int'(MEM_SRC_LEVEL0) +: TRIE_LEVELS];

  // Centre memories, one-hot on the finished access
  assign centre_done = done[MEM_TENANT] | done[MEM_ROUTE] | done[MEM_POLICY] | done[MEM_GROUP];

  always_comb begin
    centre_word = '0;
    if (done[MEM_TENANT])
      centre_word = centre_word | 64'(tenant_word);
    if (done[MEM_ROUTE])
      centre_word = centre_word | route_word;
    if (done[MEM_POLICY])
      centre_word = centre_word | 64'(policy_word);
    if (done[MEM_GROUP])
      centre_word = centre_word | group_word;
  end

  // Answer two edges after the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answered <= 1'b0;
      destination_answered <= 1'b0;
      source_answered <= 1'b0;
      tab_rvalid <= 1'b0;
    end else begin
      answered <= |done;
      destination_answered <= |destination_select;
      source_answered <= |source_select;
      tab_rvalid <= answered;
    end
  end

  // Read word
  // A centre memory's word is taken as it leaves the macro, an edge before tab_rvalid, and a trie word from its
  // read-back register together with tab_rvalid. Only one access is open at a time, so the two never meet.
  assign load = centre_done | destination_answered | source_answered;

  always_comb begin
    read_word = centre_word;
    if (destination_answered)
      read_word = read_word | destination_word;
    if (source_answered)
      read_word = read_word | source_word;
  end

  rlu_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clock (load_clock)
  );

  always_ff @(posedge load_clock) begin
    tab_rdata <= write ? 64'd0 : read_word;
  end

endmodule
