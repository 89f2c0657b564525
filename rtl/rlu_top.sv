// Route lookup engine top

module rlu_top
  import rlu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                csr_clk,
  input  logic                csr_rst_n,
  input  logic                tck,
  input  logic                tms,
  input  logic                tdi,
  input  logic                trst_n,
  output logic                tdo,

  // Lookup port 0
  input  logic                req0_valid,
  input  logic [REQ_BITS-1:0] req0_data,
  output logic                req0_ready,
  output logic                rsp0_valid,
  output logic [RES_BITS-1:0] rsp0_data,
  input  logic                rsp0_ready,

  // Lookup port 1
  input  logic                req1_valid,
  input  logic [REQ_BITS-1:0] req1_data,
  output logic                req1_ready,
  output logic                rsp1_valid,
  output logic [RES_BITS-1:0] rsp1_data,
  input  logic                rsp1_ready,

  // Register port
  input  logic                csr_req,
  input  logic                csr_write,
  input  logic [15:0]         csr_addr,
  input  logic [63:0]         csr_wdata,
  output logic                csr_ack,
  output logic                csr_err,
  output logic [63:0]         csr_rdata,

  // Scan
  input  logic                scan_en,
  input  logic [47:0]         scan_in,
  output logic [47:0]         scan_out
);

  localparam int SEQ_BITS = 6;
  localparam int SPINE_BITS = SLICES + SEQ_BITS + REQ_BITS;

  // Test access port
  logic                                  test_mode;
  logic                                  mbist_start;
  logic                                  mbist_done;
  logic [SLICES-1:0][MACROS_PER_SLICE-1:0] bist_fail_map;

  rlu_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .fail_map    (bist_fail_map)
  );

  // Resets
  logic              core_rst_n;
  logic              register_rst_n;
  logic              spine_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  rlu_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  rlu_reset_sync u_register_reset (
    .clk        (csr_clk),
    .rst_n      (csr_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (register_rst_n)
  );

  // Core reset copies
  // The units between the port ends and the slices take the core reset from a
  // register of their own, as each port end does inside, so that no reset tree
  // has to cross the spine within a cycle. Each slice has its own copy as well,
  // which it registers once more, so its reset starts and ends a cycle after the
  // spine's and every result that leaves a slice before its reset meets a spine
  // still in reset. The table controller and the MBIST sequencer, whose
  // synchronizers clear on the core reset itself, stay a cycle ahead of the spine.
  always_ff @(posedge clk) begin
    spine_rst_n <= core_rst_n;
    slice_rst_n <= {SLICES{core_rst_n}};
  end

  // Port ends
  logic [1:0]                      spine_valid;
  logic [1:0][SLICES-1:0]          spine_slice;
  logic [1:0][SEQ_BITS-1:0]        spine_seq;
  logic [1:0][REQ_BITS-1:0]        spine_request;
  logic [1:0]                      credit_return;
  logic [1:0][1:0]                 lane_valid;
  logic [1:0][1:0][RES_BITS-1:0]   lane_data;
  logic                            close_ports;
  logic [1:0]                      ports_closed;

  rlu_port_end #(.SEQ_BITS(SEQ_BITS)) u_port_end_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req_valid     (req0_valid),
    .req_data      (req0_data),
    .req_ready     (req0_ready),
    .rsp_valid     (rsp0_valid),
    .rsp_data      (rsp0_data),
    .rsp_ready     (rsp0_ready),
    .spine_valid   (spine_valid[0]),
    .spine_slice   (spine_slice[0]),
    .spine_seq     (spine_seq[0]),
    .spine_request (spine_request[0]),
    .credit_return (credit_return[0]),
    .result_valid  (lane_valid[0]),
    .result_data   (lane_data[0]),
    .close         (close_ports),
    .closed        (ports_closed[0])
  );

  rlu_port_end #(.SEQ_BITS(SEQ_BITS)) u_port_end_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req_valid     (req1_valid),
    .req_data      (req1_data),
    .req_ready     (req1_ready),
    .rsp_valid     (rsp1_valid),
    .rsp_data      (rsp1_data),
    .rsp_ready     (rsp1_ready),
    .spine_valid   (spine_valid[1]),
    .spine_slice   (spine_slice[1]),
    .spine_seq     (spine_seq[1]),
    .spine_request (spine_request[1]),
    .credit_return (credit_return[1]),
    .result_valid  (lane_valid[1]),
    .result_data   (lane_data[1]),
    .close         (close_ports),
    .closed        (ports_closed[1])
  );

  // Request spine and landing buffers
  logic [1:0]               landing_valid;
  logic [1:0][SLICES-1:0]   landing_slice;
  logic [1:0][SEQ_BITS-1:0] landing_seq;
  logic [1:0][REQ_BITS-1:0] landing_request;
  logic [1:0][SLICES-1:0]   head_want;
  logic [1:0][SEQ_BITS-1:0] head_seq;
  logic [1:0][REQ_BITS-1:0] head_request;
  logic [1:0]               head_pop;

  for (genvar port = 0; port < 2; port++) begin : g_spine
    rlu_spine_stage #(.WIDTH(SPINE_BITS)) u_spine_stage (
      .clk       (clk),
      .rst_n     (spine_rst_n),
      .scan_en   (scan_en),
      .in_valid  (spine_valid[port]),
      .in_data   ({spine_slice[port], spine_seq[port], spine_request[port]}),
      .out_valid (landing_valid[port]),
      .out_data  ({landing_slice[port], landing_seq[port], landing_request[port]})
    );

    rlu_landing_buffer #(.SEQ_BITS(SEQ_BITS)) u_landing_buffer (
      .clk           (clk),
      .rst_n         (spine_rst_n),
      .scan_en       (scan_en),
      .in_valid      (landing_valid[port]),
      .in_slice      (landing_slice[port]),
      .in_seq        (landing_seq[port]),
      .in_request    (landing_request[port]),
      .head_want     (head_want[port]),
      .head_seq      (head_seq[port]),
      .head_request  (head_request[port]),
      .pop           (head_pop[port]),
      .credit_return (credit_return[port])
    );
  end

  // Slice queues
  logic [SLICES-1:0][1:0]          queue_grant;
  logic [SLICES-1:0]               candidate_valid;
  logic [SLICES-1:0]               candidate_port;
  logic [SLICES-1:0]               candidate_bypass;
  logic [SLICES-1:0][SEQ_BITS-1:0] candidate_seq;
  logic [SLICES-1:0][REQ_BITS-1:0] candidate_request;
  logic [SLICES-1:0]               issue;
  logic [SLICES-1:0]               issue_lane;
  logic [SLICES-1:0]               head_port;
  logic [SLICES-1:0]               head_issue;
  logic [SLICES-1:0]               queue_empty;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    rlu_slice_queue #(.DEPTH(QUEUE_DEPTH), .SEQ_BITS(SEQ_BITS)) u_slice_queue (
      .clk               (clk),
      .rst_n             (spine_rst_n),
      .scan_en           (scan_en),
      .want              ({head_want[1][slice], head_want[0][slice]}),
      .head_seq          (head_seq),
      .head_request      (head_request),
      .grant             (queue_grant[slice]),
      .candidate_valid   (candidate_valid[slice]),
      .candidate_port    (candidate_port[slice]),
      .candidate_bypass  (candidate_bypass[slice]),
      .candidate_seq     (candidate_seq[slice]),
      .candidate_request (candidate_request[slice]),
      .issue             (issue[slice]),
      .head_port         (head_port[slice]),
      .head_issue        (head_issue[slice]),
      .empty             (queue_empty[slice])
    );
  end

  // Pop a landing head once its slice queue has taken it
  always_comb begin
    head_pop = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      head_pop = head_pop | queue_grant[slice];
    end
  end

  // Arbitration
  logic [SLICES-1:0]   table_issue;
  logic [1:0]          table_kind;
  logic [REQ_BITS-1:0] table_data;

  rlu_issue_arbiter #(.SEQ_BITS(SEQ_BITS)) u_issue_arbiter (
    .candidate_valid  (candidate_valid),
    .candidate_port   (candidate_port),
    .candidate_bypass (candidate_bypass),
    .candidate_seq    (candidate_seq),
    .table_issue      (table_issue),
    .issue            (issue),
    .lane             (issue_lane),
    .head_port        (head_port),
    .head_issue       (head_issue)
  );

  // Issue registers and slices
  logic [SLICES-1:0]                op_valid;
  logic [SLICES-1:0][1:0]           op_kind;
  logic [SLICES-1:0]                op_port;
  logic [SLICES-1:0]                op_lane;
  logic [SLICES-1:0][REQ_BITS-1:0]  op_data;
  logic [SLICES-1:0]                res_valid;
  logic [SLICES-1:0]                res_port;
  logic [SLICES-1:0]                res_lane;
  logic [SLICES-1:0][RES_BITS-1:0]  res_data;
  logic [SLICES-1:0]                tab_rvalid;
  logic [SLICES-1:0][63:0]          tab_rdata;
  logic                             bist_start;
  logic [SLICES-1:0]                bist_done;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_issue
    rlu_issue_register u_issue_register (
      .clk               (clk),
      .rst_n             (spine_rst_n),
      .scan_en           (scan_en),
      .table_issue       (table_issue[slice]),
      .table_kind        (table_kind),
      .table_data        (table_data),
      .candidate_valid   (candidate_valid[slice]),
      .candidate_port    (candidate_port[slice]),
      .candidate_request (candidate_request[slice]),
      .issue             (issue[slice]),
      .lane              (issue_lane[slice]),
      .op_valid          (op_valid[slice]),
      .op_kind           (op_kind[slice]),
      .op_port           (op_port[slice]),
      .op_lane           (op_lane[slice]),
      .op_data           (op_data[slice])
    );
  end

  rlu_slice u_slice_0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .op_valid      (op_valid[0]),
    .op_kind       (op_kind[0]),
    .op_port       (op_port[0]),
    .op_lane       (op_lane[0]),
    .op_data       (op_data[0]),
    .res_valid     (res_valid[0]),
    .res_port      (res_port[0]),
    .res_lane      (res_lane[0]),
    .res_data      (res_data[0]),
    .tab_rvalid    (tab_rvalid[0]),
    .tab_rdata     (tab_rdata[0]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[0]),
    .bist_fail_map (bist_fail_map[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  rlu_slice u_slice_1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .op_valid      (op_valid[1]),
    .op_kind       (op_kind[1]),
    .op_port       (op_port[1]),
    .op_lane       (op_lane[1]),
    .op_data       (op_data[1]),
    .res_valid     (res_valid[1]),
    .res_port      (res_port[1]),
    .res_lane      (res_lane[1]),
    .res_data      (res_data[1]),
    .tab_rvalid    (tab_rvalid[1]),
    .tab_rdata     (tab_rdata[1]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[1]),
    .bist_fail_map (bist_fail_map[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  rlu_slice u_slice_2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .op_valid      (op_valid[2]),
    .op_kind       (op_kind[2]),
    .op_port       (op_port[2]),
    .op_lane       (op_lane[2]),
    .op_data       (op_data[2]),
    .res_valid     (res_valid[2]),
    .res_port      (res_port[2]),
    .res_lane      (res_lane[2]),
    .res_data      (res_data[2]),
    .tab_rvalid    (tab_rvalid[2]),
    .tab_rdata     (tab_rdata[2]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[2]),
    .bist_fail_map (bist_fail_map[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  rlu_slice u_slice_3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .op_valid      (op_valid[3]),
    .op_kind       (op_kind[3]),
    .op_port       (op_port[3]),
    .op_lane       (op_lane[3]),
    .op_data       (op_data[3]),
    .res_valid     (res_valid[3]),
    .res_port      (res_port[3]),
    .res_lane      (res_lane[3]),
    .res_data      (res_data[3]),
    .tab_rvalid    (tab_rvalid[3]),
    .tab_rdata     (tab_rdata[3]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[3]),
    .bist_fail_map (bist_fail_map[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  rlu_slice u_slice_4 (
    .clk           (clk),
    .rst_n         (slice_rst_n[4]),
    .op_valid      (op_valid[4]),
    .op_kind       (op_kind[4]),
    .op_port       (op_port[4]),
    .op_lane       (op_lane[4]),
    .op_data       (op_data[4]),
    .res_valid     (res_valid[4]),
    .res_port      (res_port[4]),
    .res_lane      (res_lane[4]),
    .res_data      (res_data[4]),
    .tab_rvalid    (tab_rvalid[4]),
    .tab_rdata     (tab_rdata[4]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[4]),
    .bist_fail_map (bist_fail_map[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32])
  );

  rlu_slice u_slice_5 (
    .clk           (clk),
    .rst_n         (slice_rst_n[5]),
    .op_valid      (op_valid[5]),
    .op_kind       (op_kind[5]),
    .op_port       (op_port[5]),
    .op_lane       (op_lane[5]),
    .op_data       (op_data[5]),
    .res_valid     (res_valid[5]),
    .res_port      (res_port[5]),
    .res_lane      (res_lane[5]),
    .res_data      (res_data[5]),
    .tab_rvalid    (tab_rvalid[5]),
    .tab_rdata     (tab_rdata[5]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[5]),
    .bist_fail_map (bist_fail_map[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40])
  );

  // Response merge
  rlu_response_merge u_response_merge (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .scan_en    (scan_en),
    .res_valid  (res_valid),
    .res_port   (res_port),
    .res_lane   (res_lane),
    .res_data   (res_data),
    .lane_valid (lane_valid),
    .lane_data  (lane_data)
  );

  // Table controller
  logic        table_request;
  logic        table_write;
  logic [2:0]  table_slice;
  logic [4:0]  table_memory;
  logic [7:0]  table_row;
  logic [63:0] table_wdata;
  logic        table_acknowledge;
  logic [63:0] table_rdata;
  logic [SLICES-1:0] return_valid;
  logic [63:0] return_data;
  logic        table_busy;
  logic        core_running;
  logic        mbist_busy;

  rlu_table_ctrl_csr u_table_ctrl_csr (
    .clk               (csr_clk),
    .rst_n             (register_rst_n),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_err           (csr_err),
    .csr_rdata         (csr_rdata),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_slice       (table_slice),
    .table_memory      (table_memory),
    .table_row         (table_row),
    .table_wdata       (table_wdata),
    .table_acknowledge (table_acknowledge),
    .table_rdata       (table_rdata),
    .core_running      (core_running),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done)
  );

  rlu_table_return u_table_return (
    .clk          (clk),
    .tab_rvalid   (tab_rvalid),
    .tab_rdata    (tab_rdata),
    .return_valid (return_valid),
    .return_data  (return_data)
  );

  rlu_table_ctrl_core u_table_ctrl_core (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_slice       (table_slice),
    .table_memory      (table_memory),
    .table_row         (table_row),
    .table_wdata       (table_wdata),
    .table_acknowledge (table_acknowledge),
    .table_rdata       (table_rdata),
    .table_issue       (table_issue),
    .table_kind        (table_kind),
    .table_data        (table_data),
    .return_valid      (return_valid),
    .return_data       (return_data),
    .mbist_busy        (mbist_busy),
    .busy              (table_busy),
    .running           (core_running)
  );

  // MBIST sequencer
  rlu_mbist_seq u_mbist_seq (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (mbist_start),
    .done         (mbist_done),
    .close_ports  (close_ports),
    .ports_closed (ports_closed),
    .spine_empty  ((queue_empty == '1) && (op_valid == '0)),
    .table_busy   (table_busy),
    .busy         (mbist_busy),
    .bist_start   (bist_start),
    .bist_done    (bist_done)
  );

endmodule
