// Top pins, clocks, TAP and register port for the netlist benches

localparam real CORE_HALF = 0.4165;
localparam real REGISTER_HALF = 5.0;
localparam real TCK_HALF = 10.0;

logic        clk = 1'b0;
logic        rst_n = 1'b0;
logic        csr_clk = 1'b0;
logic        csr_rst_n = 1'b0;
logic        tck = 1'b0;
logic        tms = 1'b1;
logic        tdi = 1'b0;
logic        trst_n = 1'b0;
logic        tdo;
logic        req0_valid = 1'b0;
logic [95:0] req0_data = '0;
logic        req0_ready;
logic        rsp0_valid;
logic [39:0] rsp0_data;
logic        rsp0_ready = 1'b0;
logic        req1_valid = 1'b0;
logic [95:0] req1_data = '0;
logic        req1_ready;
logic        rsp1_valid;
logic [39:0] rsp1_data;
logic        rsp1_ready = 1'b0;
logic        csr_req = 1'b0;
logic        csr_write = 1'b0;
logic [15:0] csr_addr = '0;
logic [63:0] csr_wdata = '0;
logic        csr_ack;
logic        csr_err;
logic [63:0] csr_rdata;
logic        scan_en = 1'b0;
logic [47:0] scan_in = '0;
logic [47:0] scan_out;

rlu_top dut (
  .clk        (clk),
  .rst_n      (rst_n),
  .csr_clk    (csr_clk),
  .csr_rst_n  (csr_rst_n),
  .tck        (tck),
  .tms        (tms),
  .tdi        (tdi),
  .trst_n     (trst_n),
  .tdo        (tdo),
  .req0_valid (req0_valid),
  .req0_data  (req0_data),
  .req0_ready (req0_ready),
  .rsp0_valid (rsp0_valid),
  .rsp0_data  (rsp0_data),
  .rsp0_ready (rsp0_ready),
  .req1_valid (req1_valid),
  .req1_data  (req1_data),
  .req1_ready (req1_ready),
  .rsp1_valid (rsp1_valid),
  .rsp1_data  (rsp1_data),
  .rsp1_ready (rsp1_ready),
  .csr_req    (csr_req),
  .csr_write  (csr_write),
  .csr_addr   (csr_addr),
  .csr_wdata  (csr_wdata),
  .csr_ack    (csr_ack),
  .csr_err    (csr_err),
  .csr_rdata  (csr_rdata),
  .scan_en    (scan_en),
  .scan_in    (scan_in),
  .scan_out   (scan_out)
);

int errors = 0;

function automatic void fail(string text);
  errors++;
  $display("FAIL at %0.3f ns: %s", $realtime, text);
endfunction

// Free-running clocks, while the bench does not drive them itself
bit core_running = 0;
bit register_running = 0;
bit tck_running = 0;

initial forever begin
  wait (core_running);
  #CORE_HALF clk = 1'b1;
  #CORE_HALF clk = 1'b0;
end

initial forever begin
  wait (register_running);
  #(REGISTER_HALF + 0.37) csr_clk = 1'b1;
  #(REGISTER_HALF - 0.37) csr_clk = 1'b0;
end

initial forever begin
  wait (tck_running);
  #(TCK_HALF + 1.13) tck = 1'b1;
  #(TCK_HALF - 1.13) tck = 1'b0;
end

task automatic core_cycles(int count);
  repeat (count) @(posedge clk);
endtask

// One TAP step with the bench driving tck: TMS and TDI set in the low phase, TDO taken before the rising edge
task automatic tap_step(logic mode, logic data_in, output logic data_out);
  tms = mode;
  tdi = data_in;
  #TCK_HALF;
  data_out = tdo;
  tck = 1'b1;
  #TCK_HALF;
  tck = 1'b0;
endtask

// Load an instruction from Run-Test/Idle and return there
task automatic tap_instruction(logic [3:0] instruction);
  logic [3:0] captured;
  logic unused;
  tap_step(1, 0, unused);
  tap_step(1, 0, unused);
  tap_step(0, 0, unused);
  tap_step(0, 0, unused);
  for (int i = 0; i < 4; i++)
    tap_step(i == 3, instruction[i], captured[i]);
  tap_step(1, 0, unused);
  tap_step(0, 0, unused);
  if (captured !== IR_IDCODE)
    fail($sformatf("Capture-IR shifted out %b, not %b", captured, IR_IDCODE));
endtask

// Shift a data register from Run-Test/Idle and return there
task automatic tap_data(int bits, logic [127:0] data_in, output logic [127:0] data_out);
  logic unused;
  data_out = '0;
  tap_step(1, 0, unused);
  tap_step(0, 0, unused);
  tap_step(0, 0, unused);
  for (int i = 0; i < bits; i++)
    tap_step(i == bits - 1, data_in[i], data_out[i]);
  tap_step(1, 0, unused);
  tap_step(0, 0, unused);
endtask

// Release trst_n with TMS at 1 and step into Run-Test/Idle
task automatic tap_reset();
  logic unused;
  tms = 1'b1;
  trst_n = 1'b0;
  #(2 * TCK_HALF);
  trst_n = 1'b1;
  tap_step(1, 0, unused);
  tap_step(0, 0, unused);
endtask

// Four-phase register access with csr_clk running
task automatic csr_access(bit write, logic [15:0] address, logic [63:0] data, output logic [63:0] read_data,
                          output bit error);
  int waited = 0;
  @(negedge csr_clk);
  csr_req = 1'b1;
  csr_write = write;
  csr_addr = address;
  csr_wdata = data;
  do begin
    @(negedge csr_clk);
    waited++;
  end while (csr_ack !== 1'b1 && waited < 200);
  read_data = csr_rdata;
  error = csr_err !== 1'b0;
  if (csr_ack !== 1'b1)
    fail($sformatf("no csr_ack for address %04h", address));
  csr_req = 1'b0;
  waited = 0;
  do begin
    @(negedge csr_clk);
    waited++;
  end while (csr_ack !== 1'b0 && waited < 200);
  if (csr_ack !== 1'b0)
    fail($sformatf("csr_ack stays high after address %04h", address));
endtask

task automatic table_write(int slice, logic [4:0] memory, int row, logic [63:0] data);
  logic [63:0] unused;
  bit error;
  csr_access(1, {3'(slice), memory, 8'(row)}, data, unused, error);
  if (error)
    fail($sformatf("csr_err on the write of slice %0d memory %0d row %0d", slice, memory, row));
endtask

// Power-up with all three resets, as the integration notes give it
task automatic power_up();
  rst_n = 1'b0;
  csr_rst_n = 1'b0;
  trst_n = 1'b0;
  tms = 1'b1;
  scan_en = 1'b0;
  scan_in = '0;
  core_running = 1;
  register_running = 1;
  tck_running = 1;
  repeat (4) @(posedge csr_clk);
  core_cycles(16);
  @(negedge tck);
  trst_n = 1'b1;
  @(negedge clk);
  rst_n = 1'b1;
  @(negedge csr_clk);
  csr_rst_n = 1'b1;

  // Hand tck back to the TAP tasks once its free cycle has ended low
  tck_running = 0;
  #(4 * TCK_HALF);
endtask

// One lookup on port 0 for a tenant of slice 0 whose tries are off, so that its default and group decide
task automatic lookup_default(string when);
  logic [39:0] expected;
  int waited = 0;
  int results = 0;
  table_write(0, MEM_GROUP, 0, {40'd0, 8'd5, 16'h0042});
  table_write(0, MEM_TENANT, 0, {18'd0, 1'b1, 7'd0, 7'd0, 1'b0, 1'b0, TYPE_LOCAL, 7'd0, 6'd12, 14'd0});
  expected = {8'h5a, TYPE_LOCAL, SOURCE_TENANT, 6'd0, 6'd12, 16'h0044};
  @(negedge clk);
  rsp0_ready = 1'b1;
  req0_valid = 1'b1;
  req0_data = {8'h5a, 8'd0, 32'h0a01_0203, 32'hc0a8_0001, 16'h8000};
  while (req0_ready !== 1'b1 && waited < 100) begin
    @(negedge clk);
    waited++;
  end
  @(negedge clk);
  req0_valid = 1'b0;
  if (waited >= 100)
    fail($sformatf("req0_ready stays low %s", when));
  for (int cycle = 0; cycle < 60; cycle++) begin
    if (rsp0_valid === 1'b1) begin
      results++;
      if (rsp0_data !== expected)
        fail($sformatf("lookup %s gave %h, expected %h", when, rsp0_data, expected));
    end else if (rsp0_valid !== 1'b0) begin
      fail($sformatf("rsp0_valid is %b %s", rsp0_valid, when));
    end
    @(negedge clk);
  end
  if (results != 1)
    fail($sformatf("%0d results for one lookup %s", results, when));
  else
    $display("lookup %s: result %h", when, expected);
  rsp0_ready = 1'b0;
endtask
