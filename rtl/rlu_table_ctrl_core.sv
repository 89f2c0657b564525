// Table controller, core half

module rlu_table_ctrl_core
  import rlu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Held command from the register-port half
  input  logic                             table_request,
  input  logic                             table_write,
  input  logic [2:0]                       table_slice,
  input  logic [4:0]                       table_memory,
  input  logic [7:0]                       table_row,
  input  logic [63:0]                      table_wdata,
  output logic                             table_acknowledge,
  output logic [63:0]                      table_rdata,

  // Slot requests toward the issue registers
  output logic [SLICES-1:0]                table_issue,
  output logic [1:0]                       table_kind,
  output logic [REQ_BITS-1:0]              table_data,

  // Read-back from the slices, joined along the spine
  input  logic [SLICES-1:0]                return_valid,
  input  logic [63:0]                      return_data,

  // Core state
  input  logic                             mbist_busy,
  output logic                             busy,
  output logic                             running
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ANSWER
  } state_t;

  state_t            state;
  logic              request_sync;
  logic              discard;
  logic [SLICES-1:0] outstanding;
  logic [SLICES-1:0] remaining;
  logic [SLICES-1:0] slice_mask;

  rlu_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (table_request),
    .q     (request_sync)
  );

  // Decode the slices to touch
  always_comb begin
    slice_mask = '0;
    if (table_slice == SLICE_BROADCAST) begin
      slice_mask = '1;
    end else begin
      slice_mask[table_slice] = 1'b1;
    end
  end

  // Operation word on the slice bus
  assign table_kind = table_write ? OP_WRITE : OP_READ;
  assign table_data = {19'd0, table_memory, table_row, table_wdata};

  // Collect read-back
  assign remaining = outstanding & ~return_valid;

  // Access sequence
  // An access whose request falls before it ends is finished and its answer
  // dropped, so that a reset of the register-port half never pairs an old
  // answer with a new request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      table_issue <= '0;
      outstanding <= '0;
      discard <= 1'b0;
      table_acknowledge <= 1'b0;
      table_rdata <= '0;
      running <= 1'b0;
    end else begin
      running <= 1'b1;
      table_issue <= '0;
      case (state)
        IDLE: begin
          if (request_sync && !mbist_busy) begin
            table_issue <= slice_mask;
            outstanding <= slice_mask;
            discard <= 1'b0;
            table_rdata <= '0;
            state <= ACCESS;
          end
        end
        ACCESS: begin
          outstanding <= remaining;
          table_rdata <= table_rdata | return_data;
          if (!request_sync) begin
            discard <= 1'b1;
          end
          if (remaining == '0) begin
            if (discard || !request_sync) begin
              state <= IDLE;
            end else begin
              table_acknowledge <= 1'b1;
              state <= ANSWER;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            table_acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state == ACCESS;

endmodule
