// JTAG test access port

module rlu_tap
  import rlu_pkg::*;
(
  input  logic                                  tck,
  input  logic                                  trst_n,
  input  logic                                  tms,
  input  logic                                  tdi,
  output logic                                  tdo,

  // Scan mode select
  output logic                                  test_mode,

  // MBIST start and status
  output logic                                  mbist_start,
  input  logic                                  mbist_done,
  input  logic [SLICES*MACROS_PER_SLICE-1:0]    fail_map
);

  localparam int STATUS_BITS = 2 + SLICES * MACROS_PER_SLICE;

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } state_t;

  state_t state;
  state_t next_state;

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // Instruction register
  // The state, the instruction and the scan-mode flop clear on trst_n at once
  // and stay off the scan chains.
  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      instruction_shift <= IR_IDCODE;
    end else begin
      state <= next_state;
      case (state)
        CAPTURE_IR: begin
          instruction_shift <= 4'b0001;
        end
        SHIFT_IR: begin
          instruction_shift <= {tdi, instruction_shift[3:1]};
        end
        default: begin
        end
      endcase
    end
  end

  // Update the instruction on the falling edge in Update-IR and Test-Logic-Reset,
  // as IEEE 1149.1 does. Test mode has a flop of its own, so that it changes only
  // at that edge and never passes a glitch of the decode.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
      test_mode <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
      test_mode <= instruction_shift == IR_SCAN_MODE;
    end
  end

  // MBIST start level and status
  logic                                  done_sync;
  logic                                  done_previous;
  logic                                  done_rise;
  logic                                  started;
  logic                                  done_seen;
  logic                                  start_update;
  logic [SLICES*MACROS_PER_SLICE-1:0]    fail_map_held;
  logic [STATUS_BITS-1:0]                data_shift;

  rlu_sync #(.WIDTH(1)) u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  assign start_update = (state == UPDATE_DR) && (instruction == IR_MBIST_START) && data_shift[0];
  assign done_rise = done_sync & ~done_previous;

  // Set the start level on the falling edge in Update-DR, and drop it on the
  // falling edge after the core's done has been seen
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
    end else if (start_update) begin
      mbist_start <= 1'b1;
    end else if (done_seen) begin
      mbist_start <= 1'b0;
    end
  end

  // Note the start and the core's done for the status register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      started <= 1'b0;
      done_seen <= 1'b0;
      done_previous <= 1'b0;
    end else begin
      done_previous <= done_sync;
      if (start_update) begin
        started <= 1'b1;
        done_seen <= 1'b0;
      end else if (mbist_start && done_rise) begin
        done_seen <= 1'b1;
      end
    end
  end

  // Take the fail map only after done is seen, while the core holds it still
  always_ff @(posedge tck) begin
    if (mbist_start && done_rise) begin
      fail_map_held <= fail_map;
    end
  end

  // Data registers share one shift register
  logic [STATUS_BITS-1:0] capture_value;
  logic [STATUS_BITS-1:0] shift_value;

  always_comb begin
    capture_value = '0;
    case (instruction)
      IR_IDCODE: begin
        capture_value[31:0] = IDCODE_VALUE;
      end
      IR_MBIST_STATUS: begin
        capture_value = {done_seen ? fail_map_held : '0, done_seen, started};
      end
      default: begin
      end
    endcase
  end

  // Enter TDI at the top bit of the selected register
  always_comb begin
    shift_value = {tdi, data_shift[STATUS_BITS-1:1]};
    case (instruction)
      IR_IDCODE: begin
        shift_value[31] = tdi;
      end
      IR_MBIST_STATUS: begin
      end
      default: begin
        shift_value[0] = tdi;
      end
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      data_shift <= capture_value;
    end else if (state == SHIFT_DR) begin
      data_shift <= shift_value;
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
