// Response merge stage

module rlu_response_merge
  import rlu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Slice output registers
  input  logic [SLICES-1:0]                  res_valid,
  input  logic [SLICES-1:0]                  res_port,
  input  logic [SLICES-1:0]                  res_lane,
  input  logic [SLICES-1:0][RES_BITS-1:0]    res_data,

  // Per port, per lane
  output logic [1:0][1:0]                    lane_valid,
  output logic [1:0][1:0][RES_BITS-1:0]      lane_data
);

  // Select per port and lane
  // The arbiter never issues two lookups on one port and lane in a cycle, and
  // every slice has the same latency, so at most one select is set.
  logic [1:0][1:0][SLICES-1:0] select;
  logic [1:0][1:0]             merged_valid;
  logic [1:0][1:0][RES_BITS-1:0] merged_data;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int lane = 0; lane < 2; lane++) begin
        merged_data[port][lane] = '0;
        for (int slice = 0; slice < SLICES; slice++) begin
          select[port][lane][slice] = res_valid[slice]
                                    && (res_port[slice] == 1'(port))
                                    && (res_lane[slice] == 1'(lane));
          merged_data[port][lane] = merged_data[port][lane]
                                  | ({RES_BITS{select[port][lane][slice]}} & res_data[slice]);
        end
        merged_valid[port][lane] = select[port][lane] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= merged_valid;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_port
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic data_clk;

      rlu_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (merged_valid[port][lane]),
        .test_enable (scan_en),
        .gated_clock (data_clk)
      );

      logic [RES_BITS-1:0] word;

      always_ff @(posedge data_clk) begin
        word <= merged_data[port][lane];
      end

      assign lane_data[port][lane] = word;
    end
  end

endmodule
