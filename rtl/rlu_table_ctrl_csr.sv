// Table controller, register-port half

module rlu_table_ctrl_csr
  import rlu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Register port
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [63:0] csr_wdata,
  output logic        csr_ack,
  output logic        csr_err,
  output logic [63:0] csr_rdata,

  // Table access toward the core half, held while the request is high
  output logic        table_request,
  output logic        table_write,
  output logic [2:0]  table_slice,
  output logic [4:0]  table_memory,
  output logic [7:0]  table_row,
  output logic [63:0] table_wdata,
  input  logic        table_acknowledge,
  input  logic [63:0] table_rdata,

  // Core state for the status register
  input  logic        core_running,
  input  logic        mbist_busy,
  input  logic        mbist_done
);

  typedef enum logic [1:0] {
    IDLE,
    TABLE,
    ANSWER
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic [2:0]  status_sync;
  logic [63:0] scratch;

  // Synchronize the core levels
  rlu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (table_acknowledge),
    .q     (acknowledge_sync)
  );

  rlu_sync #(.WIDTH(3)) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({mbist_done, mbist_busy, core_running}),
    .q     (status_sync)
  );

  // Decode the address
  logic [2:0] slice_code;
  logic [4:0] memory;
  logic [7:0] row;
  logic       top_register;
  logic       row_in_range;
  logic       table_error;
  logic       top_error;
  logic [63:0] top_value;

  assign slice_code = csr_addr[15:13];
  assign memory = csr_addr[12:8];
  assign row = csr_addr[7:0];
  assign top_register = memory == MEM_TOP;

  always_comb begin
    if (memory == MEM_TENANT) begin
      row_in_range = row < 8'd32;
    end else if (memory == MEM_ROUTE || memory == MEM_POLICY) begin
      row_in_range = 1'b1;
    end else begin
      row_in_range = row < 8'd128;
    end
  end

  assign table_error = (memory > MEM_GROUP)
                     | (slice_code == SLICE_INVALID)
                     | ((slice_code == SLICE_BROADCAST) & ~csr_write)
                     | ~row_in_range;

  always_comb begin
    top_error = 1'b0;
    top_value = '0;
    case (row)
      REG_ID: begin
        top_error = csr_write;
        top_value = ID_VALUE;
      end
      REG_SCRATCH: begin
        top_value = scratch;
      end
      REG_STATUS: begin
        top_error = csr_write;
        top_value = {61'd0, status_sync};
      end
      default: begin
        top_error = 1'b1;
      end
    endcase
  end

  // Handshake
  // A table access starts only once the core half has dropped its acknowledge,
  // which after a reset of this half also means that any old access is over.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      csr_ack <= 1'b0;
      csr_err <= 1'b0;
      csr_rdata <= '0;
      table_request <= 1'b0;
      scratch <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (csr_req) begin
            if (top_register) begin
              csr_ack <= 1'b1;
              csr_err <= top_error;
              csr_rdata <= (csr_write | top_error) ? 64'd0 : top_value;
              if (csr_write && row == REG_SCRATCH) begin
                scratch <= csr_wdata;
              end
              state <= ANSWER;
            end else if (table_error) begin
              csr_ack <= 1'b1;
              csr_err <= 1'b1;
              csr_rdata <= '0;
              state <= ANSWER;
            end else if (!acknowledge_sync) begin
              table_request <= 1'b1;
              state <= TABLE;
            end
          end
        end
        TABLE: begin
          if (acknowledge_sync) begin
            table_request <= 1'b0;
            csr_ack <= 1'b1;
            csr_err <= 1'b0;
            csr_rdata <= table_write ? 64'd0 : table_rdata;
            state <= ANSWER;
          end
        end
        default: begin
          if (!csr_req) begin
            csr_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the command for the core half
  always_ff @(posedge clk) begin
    if (state == IDLE && csr_req && !top_register && !table_error && !acknowledge_sync) begin
      table_write <= csr_write;
      table_slice <= slice_code;
      table_memory <= memory;
      table_row <= row;
      table_wdata <= csr_wdata;
    end
  end

endmodule
