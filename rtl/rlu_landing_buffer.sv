// Landing buffer

module rlu_landing_buffer
  import rlu_pkg::*;
#(
  parameter int ENTRIES = 5,
  parameter int SEQ_BITS = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // From the spine stage
  input  logic                in_valid,
  input  logic [SLICES-1:0]   in_slice,
  input  logic [SEQ_BITS-1:0] in_seq,
  input  logic [REQ_BITS-1:0] in_request,

  // Head toward the slice queues
  output logic [SLICES-1:0]   head_want,
  output logic [SEQ_BITS-1:0] head_seq,
  output logic [REQ_BITS-1:0] head_request,
  input  logic                pop,

  // Landing credit back to the port end
  output logic                credit_return
);

  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int WIDTH = SLICES + SEQ_BITS + REQ_BITS;

  logic [ENTRIES-1:0]            write_pointer;
  logic [ENTRIES-1:0]            read_pointer;
  logic [COUNT_BITS-1:0]         count;
  logic [ENTRIES-1:0][WIDTH-1:0] entries;
  logic [ENTRIES-1:0]            entry_clk;
  logic [WIDTH-1:0]              head;

  // Storage
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    rlu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid & write_pointer[entry]),
      .test_enable (scan_en),
      .gated_clock (entry_clk[entry])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= {in_slice, in_seq, in_request};
    end

    assign entries[entry] = word;
  end

  // Pointers and count
  // Both outcomes of the count are formed ahead of the pop, which the slice
  // queues decide late in the cycle.
  logic [COUNT_BITS-1:0] count_held;
  logic [COUNT_BITS-1:0] count_popped;

  assign count_held = count + COUNT_BITS'(in_valid);
  assign count_popped = count_held - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
      count <= '0;
      credit_return <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
      count <= pop ? count_popped : count_held;
      credit_return <= pop;
    end
  end

  // Head request
  always_comb begin
    head = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head = head | ({WIDTH{read_pointer[entry]}} & entries[entry]);
    end
  end

  assign head_request = head[REQ_BITS-1:0];

  // Head slice and sequence number
  // Keep the head's slice and sequence number in their own flops, loaded with
  // the word that will be at the head after this edge, because the slice
  // queues and the arbiter decide on them early in the cycle.
  localparam int TAG_WIDTH = SLICES + SEQ_BITS;

  logic [ENTRIES-1:0]   read_pointer_step;
  logic [TAG_WIDTH-1:0] following;
  logic [TAG_WIDTH-1:0] arriving;
  logic [TAG_WIDTH-1:0] head_tag;

  assign read_pointer_step = {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
  assign arriving = in_valid ? {in_slice, in_seq} : '0;

  always_comb begin
    following = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      following = following | ({TAG_WIDTH{read_pointer_step[entry]}} & entries[entry][WIDTH-1 -: TAG_WIDTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_tag <= '0;
    end else if (pop) begin
      head_tag <= (count == COUNT_BITS'(1)) ? arriving : following;
    end else if (count == '0) begin
      head_tag <= arriving;
    end
  end

  assign head_want = head_tag[TAG_WIDTH-1 -: SLICES];
  assign head_seq = head_tag[SEQ_BITS-1:0];

endmodule
