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
  input  logic [7:0][63:0]    destination_words,
  input  logic [7:0][63:0]    source_words,
  input  logic [63:0]         route_word,
  input  logic [33:0]         policy_word,
  input  logic [63:0]         group_word,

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
  logic        answer;
  logic        answer_clock;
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

  // Macro access as the token passes, answer one edge later
  for (genvar code = 0; code < MACROS_PER_SLICE; code++) begin : gen_code
    assign access[code] = (token[access_edge(code) - 1] && memory == 5'(code)) || (bist_access && in_range[code]);
    assign done[code] = token[access_edge(code)] && memory == 5'(code);
  end

  // Read-back mux, one-hot on the finished access
  always_comb begin
    read_word = '0;
    if (done[MEM_TENANT])
      read_word = read_word | 64'(tenant_word);
    for (int level = 0; level < TRIE_LEVELS; level++) begin
      if (done[int'(MEM_DST_LEVEL0) + level])
        read_word = read_word | destination_words[level];
      if (done[int'(MEM_SRC_LEVEL0) + level])
        read_word = read_word | source_words[level];
    end
    if (done[MEM_ROUTE])
      read_word = read_word | route_word;
    if (done[MEM_POLICY])
      read_word = read_word | 64'(policy_word);
    if (done[MEM_GROUP])
      read_word = read_word | group_word;
  end

  // Answer register
  assign answer = |done;

  always_ff @(posedge clk) begin
    if (!reset_n)
      tab_rvalid <= 1'b0;
    else
      tab_rvalid <= answer;
  end

  rlu_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clock (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    tab_rdata <= write ? 64'd0 : read_word;
  end

endmodule
