// Slice issue register

module rlu_issue_register
  import rlu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Table access in this slice's slot
  input  logic                table_issue,
  input  logic [1:0]          table_kind,
  input  logic [REQ_BITS-1:0] table_data,

  // Lookup from the slice queue
  input  logic                candidate_valid,
  input  logic                candidate_port,
  input  logic [REQ_BITS-1:0] candidate_request,
  input  logic                issue,
  input  logic                lane,

  // Operation pins of the slice
  output logic                op_valid,
  output logic [1:0]          op_kind,
  output logic                op_port,
  output logic                op_lane,
  output logic [REQ_BITS-1:0] op_data
);

  logic load;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= table_issue | issue;
    end
  end

  // Load the word whenever one is offered, and let op_valid say whether it went
  assign load = table_issue | candidate_valid;

  rlu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clock (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (table_issue) begin
      op_kind <= table_kind;
      op_port <= 1'b0;
      op_lane <= 1'b0;
      op_data <= table_data;
    end else begin
      op_kind <= OP_LOOKUP;
      op_port <= candidate_port;
      op_lane <= lane;
      op_data <= candidate_request;
    end
  end

endmodule
