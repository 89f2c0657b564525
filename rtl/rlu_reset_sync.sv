// Reset synchronizer

module rlu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;
  logic functional;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Hand the pin to the tester in scan mode so that shift and capture control the reset.
  // The select is a kit cell, which synthesis keeps whole. Written as logic, it was folded
  // into the resets of the registers behind it, and the raw pin then reached them directly
  // past the case analysis on test mode.
  assign functional = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (second_stage),
    .Y  (rst_sync_n)
  );

endmodule
