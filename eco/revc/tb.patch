--- a/tb/rlu_tb.sv
+++ b/tb/rlu_tb.sv
@@ -15,7 +15,7 @@
   localparam int SEQUENCE = 3;
 
   // Typed in rather than taken from the RTL package, so that a wrong value there fails
-  localparam logic [31:0] IDCODE_EXPECTED = 32'h1524_C001;
+  localparam logic [31:0] IDCODE_EXPECTED = 32'h2524_C001;
 
   // Clocks and resets
   real  period_ns = 0.833;
@@ -2813,9 +2813,547 @@
     note($sformatf("%0d directed lookups gave the specified result", stated_results + other_results));
   endtask
 
+  // Wait for both ports to open after a release of rst_n outside test mode, and check that they stayed closed for
+  // the two flip-flops of the core reset synchronizer and the core's three settle cycles, as well as that they open
+  // within 8 cycles
+  localparam int RESET_CLOSED_MIN = 5;
+  task automatic ports_open_after_reset(longint release_edge, string what, output int edges);
+    ports_open_edges(release_edge, what, edges);
+    if (edges < RESET_CLOSED_MIN)
+      fail($sformatf("request ports open %0d cycles after rst_n rose %s, before the reset synchronizer and the core's 3 settle cycles (at least %0d)",
+                     edges, what, RESET_CLOSED_MIN));
+  endtask
+
+  // Time from the rise of csr_req to the rise of csr_ack for a table read with no reset
+  task automatic timed_read(int slice, int memory, int row, output real taken);
+    real raised = 0;
+    fork
+      table_read_check(slice, memory, row);
+      begin
+        wait (csr_req === 1'b1);
+        raised = $realtime;
+        wait (csr_ack === 1'b1 || !csr_busy);
+        taken = $realtime - raised;
+      end
+    join
+  endtask
+
+  // Read a written word back with rst_n asserted at every half cycle of clk from the rise of csr_req until past
+  // the acknowledge that the read gets without a reset. The access is performed again after each reset, so every
+  // read must return the word.
+  task automatic read_under_resets(int slice, int memory, int row, logic [63:0] word);
+    real    half = period_ns / 2.0;
+    real    taken;
+    int     spacings;
+    int     wrong = 0;
+    int     answered_in_reset = 0;
+    logic [63:0] data;
+    bit     error;
+    word = word & model::memory_mask(memory);
+    table_write(table_address(slice, memory, row), word);
+    timed_read(slice, memory, row, taken);
+
+    // Sweep a few half cycles past the acknowledge
+    spacings = int'(taken / half) + 6;
+    note($sformatf("slice %0d memory %0d row %0d: the read takes %0.1f ns, rst_n at %0d spacings", slice, memory,
+                   row, taken, spacings + 1));
+    for (int spacing = 0; spacing <= spacings; spacing++) begin
+      int     hold = 16 + spacing % 9;
+      longint assert_edge;
+      longint release_edge;
+      int     edges;
+      fork
+        csr_access(0, table_address(slice, memory, row), '0, data, error);
+        begin
+          wait (csr_req === 1'b1);
+          #(spacing * half);
+          rst_n = 1'b0;
+          assert_edge = cycle;
+          repeat (hold) @(posedge clk);
+          #0.05;
+          rst_n = 1'b1;
+          release_edge = cycle;
+          ports_open_after_reset(release_edge, "under a table read", edges);
+        end
+      join
+      if (csr_ack_edge > assert_edge && csr_ack_edge <= release_edge) answered_in_reset++;
+      if (error || data !== word) begin
+        if (wrong == 0)
+          fail($sformatf("read of slice %0d memory %0d row %0d with rst_n low from %0.3f ns after csr_req for %0d cycles gave csr_err %b csr_rdata %016h, written %016h",
+                         slice, memory, row, spacing * half, hold, error, data, word));
+        wrong++;
+      end
+    end
+    if (wrong > 0)
+      fail($sformatf("%0d of %0d reads of slice %0d memory %0d row %0d under rst_n were wrong", wrong, spacings + 1,
+                     slice, memory, row));
+    note($sformatf("%0d reads under rst_n, %0d wrong, %0d acknowledged with rst_n still low", spacings + 1, wrong,
+                   answered_in_reset));
+    table_read_check(slice, memory, row);
+  endtask
+
+  task automatic test_tableresets();
+    int          slices [6] = '{3, 1, 4, 0, 5, 2};
+    int          memories [6] = '{MEM_GROUP, MEM_TENANT, MEM_DST_LEVEL0 + 3, MEM_SRC_LEVEL0 + 6, MEM_ROUTE, MEM_POLICY};
+    int          rows [6] = '{5, 20, 100, 77, 200, 150};
+    logic [63:0] word;
+    longint      accepted_before [2];
+    load_tables(8);
+    traffic(0, 0, 0, 100);
+    traffic(1, 0, 0, 100);
+    note("table reads with rst_n alone at every half cycle of clk across the access");
+    foreach (memories[i]) begin
+      word = (i == 0) ? 64'h1b1e_1fe6_838c_405d : sweep_word(slices[i], memories[i], rows[i]);
+      read_under_resets(slices[i], memories[i], rows[i], word);
+
+      // Check lookups on the tables after the resets
+      accepted_before = accepted_total;
+      traffic(0, 1, 100, 90);
+      traffic(1, 1, 100, 90);
+      wait_cycles(150);
+      drain();
+      note($sformatf("%0d lookups checked after the resets",
+                     accepted_total[0] + accepted_total[1] - accepted_before[0] - accepted_before[1]));
+      if (accepted_total[0] == accepted_before[0] || accepted_total[1] == accepted_before[1])
+        fail("a port took no lookup after the resets");
+    end
+  endtask
+
+  // Shift a 1 into MBIST_START, go on to Run-Test/Idle and park tck low there. The core edge count at the rising
+  // edge that enters Update-DR is returned.
+  task automatic mbist_start_idle_parked(output longint start_edge);
+    tap_instruction(IR_MBIST_START);
+    tap_add(0, 1, 0);
+    tap_add(1, 0, 0);
+    tap_add(2, 0, 0);
+    tap_add(3, 1, 1);
+    tap_add(4, 1, 0);
+    tap_add(5, 0, 0);
+    tap_run(6, 4, 5);
+    start_edge = tap_update_edge;
+  endtask
+
+  // With tck stopped after a start, the TAP never sees done and the start level stays high. A later core reset
+  // must reopen the ports without a second run, so the tables loaded after the first run stay.
+  task automatic test_mbiststopped();
+    logic [63:0] data;
+    longint start_edge;
+    longint closed_edge;
+    longint open_edge;
+    longint release_edge;
+    longint accepted_before [2];
+    longint quiet_edge;
+    int     edges;
+    int     waited;
+
+    // Reset the TAP with TMS high
+    note("trst_n, then MBIST_START with tck stopped in Run-Test/Idle");
+    @(negedge tck);
+    tms = 1'b1;
+    #3;
+    trst_n = 1'b0;
+    repeat (2) @(negedge tck);
+    #2;
+    trst_n = 1'b1;
+    #2;
+    tms = 1'b0;
+    @(posedge tck);
+    mbist_start_idle_parked(start_edge);
+
+    // Wait for the run to end with tck stopped
+    wait_ports_cycle(start_edge, 6000, closed_edge, open_edge);
+    model::shadow_clear();
+    note($sformatf("ports closed %0d and reopened %0d cycles after Update-DR", closed_edge - start_edge,
+                   open_edge - start_edge));
+    waited = 0;
+    do begin
+      top_read(REG_STATUS, data);
+      waited++;
+    end while (data[2] !== 1'b1 && waited < 20);
+    if (data !== 64'd5) fail($sformatf("STATUS %016h after the run with tck stopped, not done alone", data));
+
+    // Load the tables and look routes up
+    load_tables(8);
+    accepted_before = accepted_total;
+    traffic(0, 1, 100, 90);
+    traffic(1, 1, 100, 90);
+    wait_cycles(300);
+    drain();
+    note($sformatf("%0d lookups checked before the reset",
+                   accepted_total[0] + accepted_total[1] - accepted_before[0] - accepted_before[1]));
+
+    // Reset the core long after the run, in mid-traffic
+    wait_cycles(3000);
+    note("rst_n alone with the start level still high");
+    traffic(0, 1, 100, 90);
+    traffic(1, 1, 100, 90);
+    wait_cycles(50);
+    core_reset_pulse(0, 28, release_edge);
+    closed_until = -1;
+    ports_open_after_reset(release_edge, "with a finished run's start level high", edges);
+    if (req_ready === 2'b11) note($sformatf("ports open %0d cycles after the release", edges));
+
+    // Let STATUS follow the core
+    repeat (4) @(posedge csr_clk);
+    top_read(REG_STATUS, data);
+    if (data[1:0] !== 2'b01)
+      fail($sformatf("STATUS %016h after rst_n, not out of reset with no MBIST pending", data));
+    if (data[2] !== 1'b1) fail($sformatf("STATUS %016h after rst_n lost done while the start level is high", data));
+
+    // Check that lookups still give the loaded routes
+    accepted_before = accepted_total;
+    wait_cycles(300);
+    drain();
+    note($sformatf("%0d lookups checked after the reset",
+                   accepted_total[0] + accepted_total[1] - accepted_before[0] - accepted_before[1]));
+    for (int slice = 0; slice < SLICES; slice++) table_read_check(slice, MEM_TENANT, slice);
+    table_read_check(3, MEM_GROUP, 1);
+    table_read_check(5, MEM_ROUTE, 2);
+
+    // Restart tck, so that the TAP takes done and the start level falls
+    note("tck restarted");
+    quiet_edge = cycle;
+    tck_restart();
+    mbist_status_check("stopped-clock");
+    waited = 0;
+    do begin
+      top_read(REG_STATUS, data);
+      waited++;
+    end while (data[2] !== 1'b0 && waited < 20);
+    if (data !== 64'd1) fail($sformatf("STATUS %016h once the start level fell", data));
+    wait_cycles(100);
+    for (int port = 0; port < 2; port++)
+      if (ready_fall_edge[port] > quiet_edge || req_ready[port] !== 1'b1)
+        fail($sformatf("port %0d closed after tck restarted, %0d cycles after the last lookup", port,
+                       ready_fall_edge[port] - quiet_edge));
+  endtask
+
+  // Pulse rst_n a given time after the edge at which the ports reopen at the end of a run, then read the run's
+  // status. The map of the stuck cells must survive the reset.
+  task automatic mbist_reset_after_done(real spacing, int hold, output bit map_right);
+    logic [127:0] status;
+    longint start_edge;
+    longint release_edge;
+    real    open_time;
+    string  reopened;
+    int     edges;
+    int     reads = 0;
+    int     waited = 0;
+    mbist_start(start_edge);
+
+    // Wait for the ports to close, then for the edge that reopens them
+    while (ready_fall_edge[1] <= start_edge && waited < 400) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (ready_fall_edge[1] <= start_edge) fail("request ports did not close for MBIST");
+    waited = 0;
+    do begin
+      @(posedge clk);
+      #0.01;
+      waited++;
+    end while (req_ready !== 2'b11 && waited < 4000);
+    open_time = $realtime - 0.01;
+    model::shadow_clear();
+
+    // Pulse rst_n
+    if (spacing > 0.01) #(open_time + spacing - $realtime);
+    rst_n = 1'b0;
+    repeat (hold) @(posedge clk);
+    #0.05;
+    rst_n = 1'b1;
+    release_edge = cycle;
+    ports_open_after_reset(release_edge, $sformatf("(rst_n from %0.1f ns after MBIST done)", spacing), edges);
+    reopened = (req_ready === 2'b11) ? $sformatf("%0d cycles", edges) : "later than 8 cycles";
+    wait_ports_open(4000, "after rst_n following MBIST done");
+
+    // Poll MBIST_STATUS until done
+    tap_instruction(IR_MBIST_STATUS);
+    do begin
+      tap_shift_dr(122, '0, status);
+      reads++;
+    end while (status[1] !== 1'b1 && reads < 8);
+    map_right = status[121:2] === expected_fail_map();
+    note($sformatf("rst_n %0.1f ns after the ports reopened, for %0d cycles: ports open %s after the release, started %b done %b, fail map %030h",
+                   spacing, hold, reopened, status[0], status[1], status[121:2]));
+    if (status[1:0] !== 2'b11)
+      fail($sformatf("MBIST_STATUS shows started %b done %b after rst_n %0.1f ns after done", status[0], status[1],
+                     spacing));
+    if (!map_right)
+      fail($sformatf("MBIST fail map %030h after rst_n %0.1f ns after done, expected %030h", status[121:2], spacing,
+                     expected_fail_map()));
+  endtask
+
+  task automatic test_mbistresets();
+    real spacings [8] = '{0.0, 5.0, 10.0, 15.0, 20.0, 30.0, 45.0, 60.0};
+    int  lost = 0;
+    bit  right;
+    if (!sram_faults) fail("bench: mbistresets needs +sram_faults, since a clean fail map cannot show a lost one");
+    note("MBIST with tck running and rst_n alone just after done");
+    foreach (spacings[i]) begin
+      mbist_reset_after_done(spacings[i], 16 + i, right);
+      if (!right) lost++;
+    end
+    note($sformatf("%0d of %0d resets after done lost the fail map", lost, $size(spacings)));
+
+    // Run lookups against the cleared tables
+    traffic(0, 1, 100, 100);
+    traffic(1, 1, 100, 100);
+    wait_cycles(100);
+    drain();
+  endtask
+
+  // Rising edges of tck, and the count and time at the last reopening of the request ports. Ready is sampled at the
+  // falling edge of clk, as the port checks do, so that no glitch of a netlist counts as a reopening.
+  int     tck_rises = 0;
+  int     reopen_rise = 0;
+  real    reopen_time = 0;
+  logic   reopen_last = 1'b0;
+
+  always @(posedge tck) tck_rises++;
+
+  always @(negedge clk) begin
+    if (req_ready[1] === 1'b1 && reopen_last !== 1'b1) begin
+      reopen_rise = tck_rises;
+      reopen_time = $realtime;
+    end
+    reopen_last = req_ready[1];
+  end
+
+  // Start a run, and return the count of tck rises up to the one that entered Update-DR as well as the core edge
+  task automatic mbist_start_counted(output longint start_edge, output int start_rise);
+    fork
+      mbist_start(start_edge);
+      begin
+        @(tap_update_fall);
+        start_rise = tck_rises;
+      end
+    join
+  endtask
+
+  // Clear the TAP with trst_n and TMS high, then go on to Run-Test/Idle
+  task automatic tap_reset_pulse();
+    @(negedge tck);
+    tms = 1'b1;
+    #3;
+    trst_n = 1'b0;
+    repeat (2) @(negedge tck);
+    #2;
+    trst_n = 1'b1;
+    #2;
+    tms = 1'b0;
+    @(posedge tck);
+  endtask
+
+  // Start a run and wait for the ports to close. A start that runs nothing is failed, and trst_n then clears the
+  // start level so that the next start can run.
+  task automatic sweep_start(string what, output longint start_edge, output int start_rise);
+    int waited;
+    for (int attempt = 0; attempt < 2; attempt++) begin
+      mbist_start_counted(start_edge, start_rise);
+      waited = 0;
+      while (ready_fall_edge[1] <= start_edge && waited < 100) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (ready_fall_edge[1] > start_edge) break;
+      fail($sformatf("MBIST_START %s ran nothing, the request ports stayed open", what));
+      note("trst_n to clear the start level");
+      tap_reset_pulse();
+    end
+  endtask
+
+  // Shift a 1 into MBIST_START and wait in Pause-DR, so that the rising edge that enters Update-DR is rise number
+  // update_rise. The steps start at the second rising edge after the falling edge taken here.
+  task automatic mbist_start_at(int update_rise, output int entered_rise, output real update_time);
+    int update_step;
+    @(negedge tck);
+    update_step = update_rise - tck_rises - 2;
+    if (update_step < 6 || update_step > 250) begin
+      fail($sformatf("bench: Update-DR wanted %0d tck rises ahead", update_step + 2));
+      update_step = 6;
+    end
+    tap_add(0, 1, 0);
+    tap_add(1, 0, 0);
+    tap_add(2, 0, 0);
+    tap_add(3, 1, 1);
+    for (int step = 4; step < update_step - 1; step++) tap_add(step, 0, 0);
+    tap_add(update_step - 1, 1, 0);
+    tap_add(update_step, 1, 0);
+    tap_add(update_step + 1, 0, 0);
+    fork
+      tap_run(update_step + 2, update_step);
+      begin
+        @(tap_update_fall);
+        entered_rise = tck_rises;
+        update_time = $realtime;
+      end
+    join
+    if (entered_rise != update_rise)
+      fail($sformatf("bench: Update-DR came at tck rise %0d, not %0d", entered_rise, update_rise));
+  endtask
+
+  // Read STATUS until it shows the core out of reset with no MBIST pending or done, or until the deadline. Its bits
+  // lag the core, so a read just after the ports reopen can still show the run going.
+  task automatic status_idle(real deadline, output logic [63:0] data);
+    do begin
+      top_read(REG_STATUS, data);
+    end while (data !== 64'd1 && $realtime < deadline);
+  endtask
+
+  function automatic void check_run_length(longint start_edge, longint open_edge, string what);
+    if (open_edge - start_edge < MARCH_CYCLES + 32 || open_edge - start_edge > MARCH_CYCLES + 240)
+      fail($sformatf("%s reopened the ports %0d cycles after Update-DR, not the %0d of the drain and the March with their overhead",
+                     what, open_edge - start_edge, MARCH_CYCLES + 32));
+  endfunction
+
+  localparam int SERVED = 0;
+  localparam int OWN_RUN = 1;
+  localparam int LOST = 2;
+  localparam real STATUS_WAIT = 10 * 20.0;
+
+  // Start a run, then give a second MBIST_START whose Update-DR comes offset tck rises after the rise at which the
+  // ports are expected to reopen. The offset reached, counted from the reopening, and the outcome are returned. The
+  // fail map is shifted out only with +sram_faults, since a clean map is all zeros whichever run it came from.
+  task automatic second_start(string previous, int offset, inout int run_rises, output int reached, output int outcome);
+    logic [127:0] status;
+    logic [63:0]  data;
+    longint       start_edge;
+    longint       closed_edge;
+    longint       open_edge;
+    longint       second_edge;
+    longint       second_closed;
+    longint       second_open;
+    int           start_rise;
+    int           entered_rise;
+    int           open_rise;
+    real          update_time;
+    real          since;
+    real          settled;
+    string        what;
+
+    sweep_start(previous, start_edge, start_rise);
+    fork
+      mbist_start_at(start_rise + run_rises + offset, entered_rise, update_time);
+      wait_ports_cycle(start_edge, 6000, closed_edge, open_edge);
+    join
+    second_edge = tap_update_edge;
+    open_rise = reopen_rise;
+    reached = entered_rise - open_rise;
+    run_rises = open_rise - start_rise;
+    check_run_length(start_edge, open_edge, "the first run");
+
+    // Look for a second run while STATUS is read
+    outcome = SERVED;
+    since = update_time > reopen_time ? update_time : reopen_time;
+    fork
+      repeat (6) @(posedge tck);
+      status_idle(since + STATUS_WAIT, data);
+    join
+    if (ready_fall_edge[1] > open_edge) begin
+      outcome = OWN_RUN;
+      wait_ports_cycle(open_edge, 6000, second_closed, second_open);
+      check_run_length(second_edge, second_open, "the second start's run");
+      since = reopen_time;
+      status_idle(since + STATUS_WAIT, data);
+    end
+    settled = $realtime - since;
+    if (data !== 64'd1) begin
+      fail($sformatf("STATUS %016h 10 tck cycles after the ports reopened and the second start, not out of reset alone",
+                     data));
+      if (data[2] !== 1'b0) outcome = LOST;
+    end
+
+    tap_instruction(IR_MBIST_STATUS);
+    tap_shift_dr(sram_faults ? 122 : 2, '0, status);
+    if (status[1:0] !== 2'b11) begin
+      fail($sformatf("MBIST_STATUS shows started %b done %b after a second start %0d tck rises after the ports reopened",
+                     status[0], status[1], reached));
+      outcome = LOST;
+    end else if (sram_faults && status[121:2] !== expected_fail_map()) begin
+      fail($sformatf("MBIST fail map %030h after a second start %0d tck rises after the ports reopened, expected %030h",
+                     status[121:2], reached, expected_fail_map()));
+    end
+
+    case (outcome)
+      SERVED: what = "served by the ended run";
+      OWN_RUN: what = $sformatf("a run of its own, ports closed %0d cycles after Update-DR", second_closed - second_edge);
+      default: what = "done lost";
+    endcase
+    note($sformatf("second Update-DR %0d tck rises after the ports reopened (%0d after the first): %s, STATUS %0d after %0.1f ns",
+                   reached, entered_rise - start_rise, what, data, settled));
+  endtask
+
+  // A start that comes before the TAP has taken the core's done is served by the run that is ending, and a later one
+  // gets a run of its own. Either way the start level must fall, MBIST_STATUS must show done, and the next start
+  // must run March C-. The sweep steps one tck rise at a time and fills any rise that a slip of the crossing skipped.
+  localparam int SWEEP_FIRST = -1;
+  localparam int SWEEP_LAST = 6;
+
+  task automatic test_mbiststart2();
+    logic [63:0] data;
+    longint start_edge;
+    longint closed_edge;
+    longint open_edge;
+    int     start_rise;
+    int     run_rises;
+    int     outcome [int];
+    int     reached;
+    int     result;
+    string  previous = "after the timing run";
+    int     next_offset = SWEEP_FIRST;
+    int     counts [3] = '{0, 0, 0};
+    int     last_served = SWEEP_FIRST - 1;
+    int     first_own = SWEEP_LAST + 1;
+
+    // Time a run in tck rises
+    note("one run to count the tck rises from Update-DR to the reopening of the ports");
+    sweep_start("of the timing run", start_edge, start_rise);
+    wait_ports_cycle(start_edge, 6000, closed_edge, open_edge);
+    check_run_length(start_edge, open_edge, "the timing run");
+    run_rises = reopen_rise - start_rise;
+    note($sformatf("ports reopened %0d cycles and %0d tck rises after Update-DR", open_edge - start_edge, run_rises));
+    status_idle(reopen_time + STATUS_WAIT, data);
+    if (data !== 64'd1) fail($sformatf("STATUS %016h 10 tck cycles after the timing run, not out of reset alone", data));
+
+    // Sweep the second start
+    note($sformatf("second MBIST_START from %0d to %0d tck rises after the ports reopen", SWEEP_FIRST, SWEEP_LAST));
+    for (int attempt = 0; attempt < 2 * (SWEEP_LAST - SWEEP_FIRST + 1) && next_offset <= SWEEP_LAST; attempt++) begin
+      second_start(previous, next_offset, run_rises, reached, result);
+      previous = $sformatf("after the second start at %0d", reached);
+      if (!outcome.exists(reached)) outcome[reached] = result;
+      while (outcome.exists(next_offset)) next_offset++;
+    end
+
+    // Run once more after the last offset
+    note("one more start after the sweep");
+    sweep_start("after the sweep", start_edge, start_rise);
+    wait_ports_cycle(start_edge, 6000, closed_edge, open_edge);
+    check_run_length(start_edge, open_edge, "the run after the sweep");
+    mbist_status_check("last");
+
+    // Check that the sweep crossed the rise at which the TAP takes done, one rise at a time
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      if (!outcome.exists(offset)) begin
+        fail($sformatf("bench: no second start came %0d tck rises after the ports reopened", offset));
+        continue;
+      end
+      counts[outcome[offset]]++;
+      if (outcome[offset] == SERVED) last_served = offset;
+      if (outcome[offset] == OWN_RUN && offset < first_own) first_own = offset;
+    end
+    note($sformatf("%0d second starts served by the ended run, %0d with a run of their own, %0d with done lost",
+                   counts[SERVED], counts[OWN_RUN], counts[LOST]));
+    if (counts[SERVED] < 2 || counts[OWN_RUN] < 1)
+      fail("the sweep did not reach both sides of the rise at which the TAP takes the core's done");
+    else if (last_served > first_own)
+      fail($sformatf("a second start %0d tck rises after the reopening was served by the ended run, one at %0d was not",
+                     last_served, first_own));
+  endtask
+
   task automatic test_vectors();
-    // Revision B's vectors are written from the patched model into the source copy
-    string folder = "build/revb/source/tests/cases/";
+    // Revision C's vectors are written from the patched model into its source copy
+    string folder = "build/revc/source/tests/cases/";
     string names [4] = '{"lookup_counts.hex", "lookup_writes.hex", "lookup_requests.hex", "lookup_expected.hex"};
     int writes;
     int requests;
@@ -2937,6 +3475,36 @@
       "vectors": test_vectors();
       "tableslot": test_tableslot();
       "override": test_override();
+      "tableresets": test_tableresets();
+      "mbiststopped": test_mbiststopped();
+      "mbistresets": test_mbistresets();
+      "mbiststart2": test_mbiststart2();
+      "resets,tableresets": begin
+        test_resets();
+        reset_all();
+        test_tableresets();
+      end
+      "mbist,mbistresets": begin
+        test_mbist();
+        reset_all();
+        test_mbistresets();
+      end
+      "tap,mbiststopped": begin
+        test_tap();
+        reset_all();
+        test_mbiststopped();
+      end
+      "tap,mbiststopped,mbiststart2": begin
+        test_tap();
+        reset_all();
+        test_mbiststopped();
+        reset_all();
+        test_mbiststart2();
+      end
+      "latency,backpressure": begin
+        test_latency();
+        test_backpressure();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
