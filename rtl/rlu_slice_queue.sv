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

  // Oldest word, which is a landing head when the queue is empty. The
  // sequence number is that of the stored head alone.
  output logic                     candidate_valid,
  output logic                     candidate_port,
  output logic                     candidate_bypass,
  output logic [SEQ_BITS-1:0]      candidate_seq,
  output logic [REQ_BITS-1:0]      candidate_request,
  input  logic                     issue,

  // Stored head's port, and whether it issues in this cycle
  output logic                     head_port,
  input  logic                     head_issue,

  output logic                     empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int WIDTH = 1 + SEQ_BITS + REQ_BITS;

  function automatic logic [DEPTH-1:0] step(input logic [DEPTH-1:0] pointer);
    for (int slot = 0; slot < DEPTH; slot++) begin
      step[slot] = pointer[(slot + DEPTH - 1) % DEPTH];
    end
  endfunction

  logic [COUNT_BITS-1:0] count;
  logic                  prefer;
  logic [DEPTH-1:0]      write_pointer;
  logic [DEPTH-1:0]      read_pointer;

  // Admission
  // Room counts the stored head's place as free when the head issues in this
  // cycle. That term comes from the stored heads alone, not from the arbiter's
  // full decision, so the landing buffer's pop stays off the arbiter's path.
  logic       want_preferred;
  logic       want_other;
  logic       room_one;
  logic       room_two;
  logic       grant_preferred;
  logic       grant_other;
  logic [1:0] entering;
  logic       first_port;

  assign want_preferred = want[prefer];
  assign want_other = want[~prefer];
  assign room_one = (count < COUNT_BITS'(DEPTH)) | head_issue;
  assign room_two = (DEPTH > 1)
                  && ((count < COUNT_BITS'(DEPTH - 1)) | ((count < COUNT_BITS'(DEPTH)) & head_issue));
  assign grant_preferred = want_preferred & room_one;
  assign grant_other = want_other & (room_two | (room_one & ~want_preferred));
  assign entering = 2'(grant_preferred) + 2'(grant_other);
  assign first_port = want_preferred ? prefer : ~prefer;

  always_comb begin
    grant = '0;
    grant[prefer] = grant_preferred;
    grant[~prefer] = grant_other;
  end

  // Storage
  // Every entering word is written, also one that is issued at once from an
  // empty queue, and the read pointer then steps over it. An issue then moves
  // only the pointers. A word that enters a full queue takes the place of the
  // head that issues in the same cycle, which is read before the edge.
  logic [DEPTH-1:0]            write_pointer_second;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  assign write_pointer_second = step(write_pointer);

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic             slot_write;
    logic             slot_port;
    logic             slot_clk;
    logic [WIDTH-1:0] word;

    assign slot_write = (write_pointer[slot] & (entering != 2'd0)) | (write_pointer_second[slot] & (entering == 2'd2));
    assign slot_port = write_pointer[slot] ? first_port : ~prefer;

    rlu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clock (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= {slot_port, head_seq[slot_port], head_request[slot_port]};
    end

    assign entries[slot] = word;
  end

  // Head request
  logic [WIDTH-1:0] stored;

  always_comb begin
    stored = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      stored = stored | ({WIDTH{read_pointer[slot]}} & entries[slot]);
    end
  end

  // An empty queue always has room, so its landing head is offered on want
  // alone, which keeps the arbiter off the admission logic
  assign empty = count == '0;
  assign candidate_valid = ~empty | (want != 2'b00);
  assign candidate_bypass = empty;
  assign candidate_request = empty ? head_request[first_port] : stored[REQ_BITS-1:0];

  // Head port and sequence number
  // Keep the stored head's port and sequence number in their own flops, loaded
  // with the word that will be stored at the head after this edge, so that the
  // arbiter compares ages straight from flops.
  localparam int TAG_WIDTH = 1 + SEQ_BITS;

  logic [DEPTH-1:0]              read_pointer_step;
  logic [DEPTH-1:0][TAG_WIDTH-1:0] tags;
  logic [TAG_WIDTH-1:0]          following;
  logic [TAG_WIDTH-1:0]          first_tag;
  logic [TAG_WIDTH-1:0]          second_tag;
  logic [TAG_WIDTH-1:0]          head_tag;
  logic [TAG_WIDTH-1:0]          head_tag_after_issue;
  logic [TAG_WIDTH-1:0]          head_tag_after_hold;

  assign read_pointer_step = step(read_pointer);
  assign first_tag = {first_port, head_seq[first_port]};
  assign second_tag = {~prefer, head_seq[~prefer]};

  always_comb begin
    following = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      tags[slot] = entries[slot][WIDTH-1 -: TAG_WIDTH];
      following = following | ({TAG_WIDTH{read_pointer_step[slot]}} & tags[slot]);
    end
  end

  // Pick the next head for both outcomes of issue
  always_comb begin
    if (count == '0) begin
      head_tag_after_hold = first_tag;
      head_tag_after_issue = second_tag;
    end else if (count == COUNT_BITS'(1)) begin
      head_tag_after_hold = head_tag;
      head_tag_after_issue = first_tag;
    end else begin
      head_tag_after_hold = head_tag;
      head_tag_after_issue = following;
    end
  end

  assign head_port = head_tag[TAG_WIDTH-1];
  assign candidate_port = empty ? first_port : head_port;
  assign candidate_seq = head_tag[SEQ_BITS-1:0];

  // Pointers, count and turn for the last free place
  logic [COUNT_BITS-1:0] count_entered;

  assign count_entered = count + COUNT_BITS'(entering);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      prefer <= 1'b0;
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      head_tag <= '0;
    end else begin
      count <= issue ? count_entered - 1'b1 : count_entered;
      head_tag <= issue ? head_tag_after_issue : head_tag_after_hold;
      if (entering == 2'd2) begin
        write_pointer <= step(write_pointer_second);
      end else if (entering == 2'd1) begin
        write_pointer <= write_pointer_second;
      end
      if (issue) begin
        read_pointer <= read_pointer_step;
      end
      if (want_preferred & want_other & room_one & ~room_two) begin
        prefer <= ~prefer;
      end
    end
  end

endmodule
