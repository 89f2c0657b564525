// Lookup port end

module rlu_port_end
  import rlu_pkg::*;
#(
  parameter int LANDING_CREDITS = 5,
  parameter int RESULT_ENTRIES = 36,
  parameter int SEQ_BITS = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Lookup port
  input  logic                         req_valid,
  input  logic [REQ_BITS-1:0]          req_data,
  output logic                         req_ready,
  output logic                         rsp_valid,
  output logic [RES_BITS-1:0]          rsp_data,
  input  logic                         rsp_ready,

  // Request toward the spine
  output logic                         spine_valid,
  output logic [SLICES-1:0]            spine_slice,
  output logic [SEQ_BITS-1:0]          spine_seq,
  output logic [REQ_BITS-1:0]          spine_request,
  input  logic                         credit_return,

  // Results from the merge stage, one per lane
  input  logic [1:0]                   result_valid,
  input  logic [1:0][RES_BITS-1:0]     result_data,

  // MBIST hold
  input  logic                         close,
  output logic                         closed
);

  localparam int STORAGE = RESULT_ENTRIES;
  localparam int LANDING_BITS = $clog2(LANDING_CREDITS + 1);
  localparam int RESULT_BITS = $clog2(RESULT_ENTRIES + 1);

  logic                    accept;
  logic                    deliver;
  logic [LANDING_BITS-1:0] landing_count;
  logic [RESULT_BITS-1:0]  result_count;
  logic                    landing_ok;
  logic                    result_ok;
  logic [SEQ_BITS-1:0]     next_seq;
  logic                    input_clk;
  logic [2:0]              tenant_group;

  assign accept = req_valid & req_ready;
  assign deliver = rsp_valid & rsp_ready;

  // Reset copy
  // The port end takes the core reset through a register of its own, held here
  // at the spine end, so that its fan-out into the result buffer stays local. The
  // copy falls with the core reset and rises a cycle after it, when the units
  // behind the port leave reset too. Ready and rsp_valid are cleared by the core
  // reset, which falls with rst_n at once, so the port is closed and shows no
  // result from the moment rst_n is asserted, and ready rises only after the
  // copy has risen. These three flops have no scan twin and stay off the chains.
  logic local_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_rst_n <= 1'b0;
    end else begin
      local_rst_n <= 1'b1;
    end
  end

  // Credits
  // Ready is registered, so it looks one cycle ahead. A credit that comes home
  // this cycle, or a count above one after this acceptance, keeps the port open.
  assign landing_ok = credit_return
                    | (landing_count > LANDING_BITS'(1))
                    | ((landing_count == LANDING_BITS'(1)) & ~accept);
  assign result_ok = deliver
                   | (result_count > RESULT_BITS'(1))
                   | ((result_count == RESULT_BITS'(1)) & ~accept);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      landing_count <= LANDING_BITS'(LANDING_CREDITS);
      result_count <= RESULT_BITS'(RESULT_ENTRIES);
    end else begin
      landing_count <= landing_count - LANDING_BITS'(accept) + LANDING_BITS'(credit_return);
      result_count <= result_count - RESULT_BITS'(accept) + RESULT_BITS'(deliver);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= local_rst_n & ~close & landing_ok & result_ok;
    end
  end

  assign closed = close & ~req_ready & (landing_count == LANDING_BITS'(LANDING_CREDITS));

  // Input register
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      spine_valid <= 1'b0;
      next_seq <= '0;
    end else begin
      spine_valid <= accept;
      next_seq <= next_seq + SEQ_BITS'(accept);
    end
  end

  rlu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (input_clk)
  );

  always_ff @(posedge input_clk) begin
    spine_request <= req_data;
    spine_seq <= next_seq;
  end

  // Steer by tenant group, unserved tenants to slice 0
  assign tenant_group = spine_request[REQ_TENANT_HI -: 3];

  always_comb begin
    spine_slice = '0;
    if (tenant_group >= 3'(SLICES)) begin
      spine_slice[0] = 1'b1;
    end else begin
      spine_slice[tenant_group] = 1'b1;
    end
  end

  // Result buffer storage
  // Storage has one slot more than can ever be filled, because the output
  // register holds a result whenever storage does. Equal pointers then mean
  // empty, and the even slot count pairs the slots into two banks.
  logic [STORAGE-1:0]               write_pointer;
  logic [STORAGE-1:0]               write_pointer_second;
  logic [STORAGE-1:0]               read_pointer;
  logic [STORAGE-1:0][RES_BITS-1:0] storage;
  logic [STORAGE-1:0]               entry_write;
  logic [STORAGE-1:0]               entry_clk;
  logic                             both_lanes;
  logic                             any_lane;
  logic                             write_odd;
  logic [RES_BITS-1:0]              first_result;
  logic [1:0][RES_BITS-1:0]         bank_data;
  logic [RES_BITS-1:0]              arriving_result;

  assign both_lanes = result_valid[0] & result_valid[1];
  assign any_lane = result_valid[0] | result_valid[1];
  assign first_result = result_valid[0] ? result_data[0] : result_data[1];
  assign write_pointer_second = {write_pointer[STORAGE-2:0], write_pointer[STORAGE-1]};

  always_comb begin
    write_odd = 1'b0;
    for (int entry = 1; entry < STORAGE; entry += 2) begin
      write_odd = write_odd | write_pointer[entry];
    end
  end

  // Give each lane its own bank when both arrive, so that no slot needs a
  // lane select. Two results of one cycle come from different slices, so
  // their order is free.
  assign bank_data[0] = both_lanes ? result_data[0] : first_result;
  assign bank_data[1] = both_lanes ? result_data[1] : first_result;
  assign arriving_result = bank_data[write_odd];

  for (genvar entry = 0; entry < STORAGE; entry++) begin : g_entry
    logic [RES_BITS-1:0] word;

    assign entry_write[entry] = (write_pointer[entry] & any_lane) | (write_pointer_second[entry] & both_lanes);

    rlu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clock (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      word <= bank_data[entry % 2];
    end

    assign storage[entry] = word;
  end

  // Output register
  logic                load;
  logic                stored_any;
  logic                next_any;
  logic                take;
  logic [RES_BITS-1:0] head_result;
  logic [RES_BITS-1:0] next_result;
  logic [STORAGE-1:0]  write_pointer_next;
  logic [STORAGE-1:0]  read_pointer_step;
  logic                stored_after_take;
  logic                stored_after_hold;

  assign next_any = stored_any | any_lane;
  assign load = ~rsp_valid | rsp_ready;
  assign take = load & next_any;

  always_comb begin
    head_result = '0;
    for (int entry = 0; entry < STORAGE; entry++) begin
      head_result = head_result | ({RES_BITS{read_pointer[entry]}} & storage[entry]);
    end
  end

  assign next_result = stored_any ? head_result : arriving_result;

  // Work out both outcomes of the empty flag ahead of rsp_ready
  always_comb begin
    if (both_lanes) begin
      write_pointer_next = {write_pointer_second[STORAGE-2:0], write_pointer_second[STORAGE-1]};
    end else if (any_lane) begin
      write_pointer_next = write_pointer_second;
    end else begin
      write_pointer_next = write_pointer;
    end
  end

  assign read_pointer_step = {read_pointer[STORAGE-2:0], read_pointer[STORAGE-1]};
  assign stored_after_take = (read_pointer_step & write_pointer_next) == '0;
  assign stored_after_hold = (read_pointer & write_pointer_next) == '0;

  // Pass an arriving result straight to the output when nothing is stored.
  // It is still written into storage, and the read pointer steps over it.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      write_pointer <= STORAGE'(1);
      read_pointer <= STORAGE'(1);
      stored_any <= 1'b0;
      rsp_data <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      stored_any <= take ? stored_after_take : stored_after_hold;
      if (take) begin
        read_pointer <= read_pointer_step;
        rsp_data <= next_result;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (load) begin
      rsp_valid <= next_any;
    end
  end

endmodule
