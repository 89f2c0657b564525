// MBIST sequencer

module rlu_mbist_seq
  import rlu_pkg::*;
#(
  parameter int DRAIN_CYCLES = 32
) (
  input  logic              clk,
  input  logic              rst_n,

  // Start level from the TAP
  input  logic              start,
  output logic              done,

  // Spine hold
  output logic              close_ports,
  input  logic [1:0]        ports_closed,
  input  logic              spine_empty,
  input  logic              table_busy,
  output logic              busy,

  // Slice controllers
  output logic              bist_start,
  input  logic [SLICES-1:0] bist_done
);

  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES);
  localparam int SETTLE_CYCLES = 3;

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    DRAIN,
    RUN,
    FINISHED
  } state_t;

  state_t                state;
  logic                  start_sync;
  logic                  quiet;
  logic [DRAIN_BITS-1:0] drain_count;
  logic                  done_cleared;
  logic [1:0]            settle_count;

  rlu_sync #(.WIDTH(1)) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start),
    .q     (start_sync)
  );

  assign quiet = (ports_closed == 2'b11) & spine_empty & ~table_busy;

  // Run sequence
  // The slices hold bist_done until they see the next start, so the run waits
  // for every done to fall before it waits for them all to rise.
  // A core reset leaves the ports closed until the start synchronizer has
  // settled. A start level that is still high then restarts the run with the
  // ports kept closed, rather than letting lookups in for a few cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      settle_count <= '0;
      drain_count <= '0;
      done_cleared <= 1'b0;
      bist_start <= 1'b0;
      close_ports <= 1'b1;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      case (state)
        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == 2'(SETTLE_CYCLES - 1)) begin
            if (start_sync) begin
              busy <= 1'b1;
              drain_count <= '0;
              state <= DRAIN;
            end else begin
              close_ports <= 1'b0;
              state <= IDLE;
            end
          end
        end
        IDLE: begin
          if (start_sync) begin
            close_ports <= 1'b1;
            busy <= 1'b1;
            drain_count <= '0;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (quiet) begin
            drain_count <= drain_count + 1'b1;
            if (drain_count == DRAIN_BITS'(DRAIN_CYCLES - 1)) begin
              bist_start <= 1'b1;
              done_cleared <= 1'b0;
              state <= RUN;
            end
          end
        end
        RUN: begin
          if (bist_done == '0) begin
            done_cleared <= 1'b1;
          end
          if (done_cleared && bist_done == '1) begin
            close_ports <= 1'b0;
            busy <= 1'b0;
            done <= 1'b1;
            state <= FINISHED;
          end
        end
        default: begin
          if (!start_sync) begin
            done <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
