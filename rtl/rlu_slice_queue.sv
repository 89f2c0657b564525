// Slice request queue

module rlu_slice_queue
  import rlu_pkg::*;
#(
  parameter int DEPTH = 2,
  parameter int SEQ_BITS = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Landing buffer heads that want this slice
  input  logic [1:0]               want,
  input  logic [1:0][SEQ_BITS-1:0] head_seq,
  input  logic [1:0][REQ_BITS-1:0] head_request,
  output logic [1:0]               grant,

  // Oldest word, which may be one entering this cycle
  output logic                     candidate_valid,
  output logic                     candidate_port,
  output logic [SEQ_BITS-1:0]      candidate_seq,
  output logic [REQ_BITS-1:0]      candidate_request,
  input  logic                     issue,

  output logic                     empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int WIDTH = 1 + SEQ_BITS + REQ_BITS;

  logic [COUNT_BITS-1:0]       count;
  logic                        prefer;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0]            entry_change;
  logic [DEPTH-1:0]            entry_clk;

  // Admission
  // Room is judged on the registered count alone, without the issue of this
  // cycle, to keep the landing buffer's pop off the arbiter's path.
  logic                        want_preferred;
  logic                        want_other;
  logic                        room_one;
  logic                        room_two;
  logic                        grant_preferred;
  logic                        grant_other;
  logic [1:0]                  entering;

  assign want_preferred = want[prefer];
  assign want_other = want[~prefer];
  assign room_one = count < COUNT_BITS'(DEPTH);
  assign room_two = (DEPTH > 1) && (count < COUNT_BITS'(DEPTH - 1));
  assign grant_preferred = want_preferred & room_one;
  assign grant_other = want_other & (room_two | (room_one & ~want_preferred));
  assign entering = 2'(grant_preferred) + 2'(grant_other);

  always_comb begin
    grant = '0;
    grant[prefer] = grant_preferred;
    grant[~prefer] = grant_other;
  end

  // Words entering in order, preferred port first
  logic             first_port;
  logic [WIDTH-1:0] first_word;
  logic [WIDTH-1:0] second_word;

  assign first_port = want_preferred ? prefer : ~prefer;
  assign first_word = {first_port, head_seq[first_port], head_request[first_port]};
  assign second_word = {~prefer, head_seq[~prefer], head_request[~prefer]};

  // Queue followed by the entering words
  logic [DEPTH:0][WIDTH-1:0] line;

  always_comb begin
    for (int position = 0; position <= DEPTH; position++) begin
      if (position < DEPTH && COUNT_BITS'(position) < count) begin
        line[position] = entries[position];
      end else if (position == int'(count)) begin
        line[position] = first_word;
      end else begin
        line[position] = second_word;
      end
    end
  end

  assign candidate_valid = (count != '0) | (entering != 2'd0);
  assign {candidate_port, candidate_seq, candidate_request} = line[0];
  assign empty = count == '0;

  // Entries shift toward the head on issue
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (issue) begin
        entry_change[entry] = (entry + 1) < (int'(count) + int'(entering));
      end else begin
        entry_change[entry] = (entry >= int'(count)) && (entry < int'(count) + int'(entering));
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    rlu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_change[entry]),
      .test_enable (scan_en),
      .gated_clock (entry_clk[entry])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= issue ? line[entry + 1] : line[entry];
    end

    assign entries[entry] = word;
  end

  // Count and turn for the last free place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      prefer <= 1'b0;
    end else begin
      count <= count + COUNT_BITS'(entering) - COUNT_BITS'(issue);
      if (want_preferred & want_other & room_one & ~room_two) begin
        prefer <= ~prefer;
      end
    end
  end

endmodule
