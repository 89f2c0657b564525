// March C- controller

module rlu_mbist_ctrl (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start,

  output logic       collar_select,
  output logic       step_write,
  output logic [7:0] step_address,
  output logic       step_pattern,
  output logic       access,
  output logic       expect_ones,
  output logic       done
);

  // March elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] FIRST_ELEMENT = 3'd0;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic [2:0] element;
  logic       second;
  logic [7:0] count;
  logic       two_steps;
  logic       step_down;
  logic       step_last;
  logic       pattern;
  logic       last;
  logic       finish;

  // Decode the step at the sequencer position
  assign two_steps = element != FIRST_ELEMENT && element != LAST_ELEMENT;
  assign step_write = element == FIRST_ELEMENT || (two_steps && second);
  assign step_down = element == 3'd3 || element == 3'd4;
  assign step_last = element == LAST_ELEMENT && count == 8'd255;
  assign step_address = step_down ? ~count : count;

  // Written value, or the value a read expects
  always_comb begin
    if (step_write)
      step_pattern = element == 3'd1 || element == 3'd3;
    else
      step_pattern = element == 3'd2 || element == 3'd4;
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= FIRST_ELEMENT;
      second <= 1'b0;
      count <= 8'd0;
    end else if (running) begin
      if (two_steps && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        count <= count + 8'd1;
        if (count == 8'd255) begin
          element <= element + 3'd1;
          running <= element != LAST_ELEMENT;
        end
      end
    end
  end

  // Step register
  // The table port holds the step's row, data and write flag while collar_select is set, so that March steps
  // reach the macros as table accesses.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access <= 1'b0;
      last <= 1'b0;
    end else begin
      access <= running & ~start;
      last <= running & ~start & step_last;
    end
  end

  always_ff @(posedge clk) begin
    pattern <= step_pattern;
  end

  // Compare stage, level with the collars' check
  always_ff @(posedge clk) begin
    expect_ones <= pattern;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      finish <= 1'b0;
    else
      finish <= last & ~start;
  end

  // Collar select and done
  // Synthesis must keep collar_select as one register, because the timing modes hold it at 0 by case analysis in
  // function and leave it free in MBIST.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      collar_select <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      collar_select <= 1'b1;
      done <= 1'b0;
    end else if (finish) begin
      collar_select <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
