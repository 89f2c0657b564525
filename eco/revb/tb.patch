--- a/tb/rlu_tb_pkg.sv
+++ b/tb/rlu_tb_pkg.sv
@@ -195,6 +195,10 @@
                         || policy[POLICY_PRIORITY_HI:POLICY_PRIORITY_LO] > route[ROUTE_PRIORITY_HI:ROUTE_PRIORITY_LO]
                         || (policy[POLICY_PRIORITY_HI:POLICY_PRIORITY_LO] == route[ROUTE_PRIORITY_HI:ROUTE_PRIORITY_LO]
                             && policy[POLICY_LENGTH_HI:POLICY_LENGTH_LO] > route[ROUTE_LENGTH_HI:ROUTE_LENGTH_LO]));
+
+      // Revision B keeps a valid blackhole route ahead of every policy
+      if (route_valid && route[ROUTE_TYPE_HI:ROUTE_TYPE_LO] == TYPE_BLACKHOLE) policy_wins = 0;
+
       if (policy_wins) begin
         kind = policy[POLICY_TYPE_HI:POLICY_TYPE_LO];
         group_index = policy[POLICY_GROUP_HI:POLICY_GROUP_LO];
--- a/tb/rlu_tb.sv
+++ b/tb/rlu_tb.sv
@@ -14,6 +14,9 @@
   localparam int ONE_TENANT = 2;
   localparam int SEQUENCE = 3;
 
+  // Typed in rather than taken from the RTL package, so that a wrong value there fails
+  localparam logic [31:0] IDCODE_EXPECTED = 32'h1524_C001;
+
   // Clocks and resets
   real  period_ns = 0.833;
   logic clk = 1'b0;
@@ -109,6 +112,22 @@
   logic [96:0] direct_queue [2][$];
   int          direct_vector [2][$];
 
+  // Result that a directed lookup must give, without its tag. With either set, a lookup accepted up to
+  // either_until_edge may give the other one instead.
+  typedef struct packed {
+    bit          on;
+    bit          either;
+    logic [31:0] result;
+    logic [31:0] other;
+  } stated_t;
+
+  stated_t     direct_stated [2][$];
+  stated_t     presented_stated [2];
+  stated_t     lookup_stated [2][256];
+  longint      either_until_edge = 64'h7fff_ffff_ffff_ffff;
+  int          stated_results;
+  int          other_results;
+
   // Port state seen at the last sample
   bit          accepted_last [2];
   bit          stalled_last [2];
@@ -355,6 +374,19 @@
       vector_done[vector] = 1;
     end
 
+    // Compare with the result typed in for a directed lookup
+    if (lookup_stated[port][tag].on) begin
+      stated_t stated = lookup_stated[port][tag];
+      if (result[31:0] == stated.result) stated_results++;
+      else if (stated.either && lookup_accept_edge[port][tag] <= either_until_edge && result[31:0] == stated.other)
+        other_results++;
+      else
+        fail($sformatf("port %0d result %010h, specified %02h%08h%s, for %s", port, result, tag, stated.result,
+                       stated.either ? $sformatf(" or %02h%08h", tag, stated.other) : "",
+                       describe_request(lookup_request[port][tag])));
+      lookup_stated[port][tag] = '0;
+    end
+
     // Order within one slice
     slice = model::slice_of_tenant(lookup_request[port][tag][REQ_TENANT_HI:REQ_TENANT_LO]);
     if (order_size[port][slice] == 0 || order_tag[port][slice][order_head[port][slice]] != tag)
@@ -470,6 +502,7 @@
         req_data[port][REQ_TAG_HI:REQ_TAG_LO] = 8'(tag);
         req_valid[port] = 1'b1;
         presented_vector[port] = direct_vector[port].pop_front();
+        presented_stated[port] = direct_stated[port].pop_front();
         void'(direct_queue[port].pop_front());
       end
       return;
@@ -485,6 +518,7 @@
       req_data[port] = {8'(tag), tenant, destination, source, 16'(random_word())};
       req_valid[port] = 1'b1;
       presented_vector[port] = -1;
+      presented_stated[port] = '0;
     end
   endfunction
 
@@ -531,6 +565,7 @@
       if (cycle + 1 <= closed_until)
         fail($sformatf("port %0d accepted %s with an MBIST run still due", port, describe_request(req_data[port])));
       note_accept(port, req_data[port], cycle + 1, presented_vector[port]);
+      lookup_stated[port][req_data[port][REQ_TAG_HI:REQ_TAG_LO]] = presented_stated[port];
       last_accept_edge[port] = cycle + 1;
     end
   endfunction
@@ -849,7 +884,7 @@
   task automatic check_idcode(string when);
     logic [127:0] out;
     tap_shift_dr(32, '0, out);
-    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %s reads %08h, not %08h", when, out[31:0], IDCODE_VALUE));
+    if (out[31:0] !== IDCODE_EXPECTED) fail($sformatf("IDCODE %s reads %08h, not %08h", when, out[31:0], IDCODE_EXPECTED));
   endtask
 
   task automatic check_bypass(string what);
@@ -1153,6 +1188,14 @@
   function automatic void send_direct(int port, logic [95:0] request);
     direct_queue[port].push_back({1'b1, request});
     direct_vector[port].push_back(-1);
+    direct_stated[port].push_back('0);
+  endfunction
+
+  function automatic void send_stated(int port, logic [95:0] request, logic [31:0] result, bit either = 0,
+                                      logic [31:0] other = '0);
+    direct_queue[port].push_back({1'b1, request});
+    direct_vector[port].push_back(-1);
+    direct_stated[port].push_back({1'b1, either, result, other});
   endfunction
 
   // Tests
@@ -2210,7 +2253,7 @@
     check_idcode("after trst_n");
     pattern = {random_word(), random_word(), random_word(), random_word()};
     tap_shift_dr(64, pattern, out);
-    if (out[31:0] !== IDCODE_VALUE || out[63:32] !== pattern[31:0])
+    if (out[31:0] !== IDCODE_EXPECTED || out[63:32] !== pattern[31:0])
       fail($sformatf("IDCODE register shifted %016h for input %08h", out[63:0], pattern[31:0]));
 
     note("BYPASS and unknown instructions");
@@ -2245,7 +2288,7 @@
     tap_instruction(IR_IDCODE);
     pattern = {random_word(), random_word(), random_word(), random_word()};
     tap_shift_dr_paused(48, 13, pattern, out);
-    if (out[31:0] !== IDCODE_VALUE || out[47:32] !== pattern[15:0])
+    if (out[31:0] !== IDCODE_EXPECTED || out[47:32] !== pattern[15:0])
       fail($sformatf("IDCODE register shifted %012h across Pause-DR for input %04h", out[47:0], pattern[15:0]));
 
     // Capture-IR loads IDCODE, which an Update-IR straight after it must take
@@ -2549,8 +2592,230 @@
     table_read_check(3, MEM_GROUP, 102);
   endtask
 
+  // Result codes of the override test, typed in so that the RTL package's own codes are checked too
+  localparam int FORWARD = 0;
+  localparam int BLACKHOLE = 1;
+  localparam int LOCAL = 2;
+  localparam int BY_ROUTE = 0;
+  localparam int BY_POLICY = 1;
+  localparam int BY_DEFAULT = 2;
+
+  // Rows of the override test's tables
+  logic [6:0]  override_destination_root;
+  logic [6:0]  override_source_root;
+  int          override_route_row;
+  int          override_case = 0;
+
+  function automatic logic [31:0] stated_result(int kind, int source, int length, int policy_tag, int next_hop);
+    return {2'(kind), 2'(source), 6'(length), 6'(policy_tag), 16'(next_hop)};
+  endfunction
+
+  // Send one directed lookup on the next port and slice in turn
+  function automatic void send_case(int row, logic [31:0] destination, logic [31:0] source, logic [31:0] result);
+    int port = override_case % 2;
+    int slice = (override_case / 2) % SLICES;
+    send_stated(port, request_for(32 * slice + row, destination, source, random_word()), result);
+    override_case++;
+  endfunction
+
+  // Load routes 50.1/16 to 50.7/16 and policies 60.1/16 to 60.8/16 in every slice. Each group has one member at
+  // 100h times its number, so that the next hop names the winner's group. Tenant row 0 has a forward default, row 1
+  // a blackhole default, row 2 its destination trie and row 3 its source trie disabled.
+  task automatic load_override_tables();
+    prefix_t routes [$];
+    prefix_t policies [$];
+    int      groups [5] = '{1, 2, 3, 5, 9};
+    note("loading blackhole routes and policies in every slice");
+    model::builder_reset();
+    routes.push_back(model::make_prefix(32'h3201_0000, 16, model::route_record(1, 16, 10, 2'(BLACKHOLE), 1)));
+    routes.push_back(model::make_prefix(32'h3202_0000, 16, model::route_record(1, 16, 10, 2'(FORWARD), 2)));
+    routes.push_back(model::make_prefix(32'h3203_0000, 16, model::route_record(1, 16, 30, 2'(BLACKHOLE), 1)));
+    routes.push_back(model::make_prefix(32'h3204_0000, 16, model::route_record(1, 16, 30, 2'(FORWARD), 2)));
+    routes.push_back(model::make_prefix(32'h3205_0000, 16, model::route_record(0, 16, 10, 2'(BLACKHOLE), 1)));
+    routes.push_back(model::make_prefix(32'h3206_0000, 16, model::route_record(1, 16, 10, 2'(LOCAL), 5)));
+    routes.push_back(model::make_prefix(32'h3207_0000, 16, model::route_record(1, 16, 30, 2'(BLACKHOLE), 1)));
+    policies.push_back(model::make_prefix(32'h3c01_0000, 16, model::policy_record(1, 16, 20, 7, 2'(FORWARD), 3)));
+    policies.push_back(model::make_prefix(32'h3c02_0000, 24, model::policy_record(1, 24, 30, 8, 2'(FORWARD), 3)));
+    policies.push_back(model::make_prefix(32'h3c03_0000, 16, model::policy_record(1, 16, 90, 0, 2'(LOCAL), 2)));
+    policies.push_back(model::make_prefix(32'h3c04_0000, 16, model::policy_record(0, 16, 99, 9, 2'(FORWARD), 3)));
+    policies.push_back(model::make_prefix(32'h3c05_0000, 16, model::policy_record(1, 16, 20, 11, 2'(BLACKHOLE), 9)));
+    policies.push_back(model::make_prefix(32'h3c07_0000, 16, model::policy_record(1, 16, 30, 12, 2'(LOCAL), 2)));
+    policies.push_back(model::make_prefix(32'h3c08_0000, 16, model::policy_record(1, 16, 5, 13, 2'(FORWARD), 3)));
+    override_destination_root = model::build_trie(routes, 0);
+    override_source_root = model::build_trie(policies, 1);
+    for (int i = 0; i < model::built_writes.size(); i++)
+      table_write(table_address(7, model::built_writes[i].memory, model::built_writes[i].row), model::built_writes[i].data);
+    check_trie(routes, MEM_DST_LEVEL0, override_destination_root);
+    check_trie(policies, MEM_SRC_LEVEL0, override_source_root);
+    foreach (groups[i]) table_write(table_address(7, MEM_GROUP, groups[i]), model::group_entry(32'h100 * groups[i], 1));
+    table_write(table_address(7, MEM_TENANT, 0), model::tenant_entry(1, override_destination_root, override_source_root,
+                                                                     1, 1, 2'(FORWARD), 9, 33));
+    table_write(table_address(7, MEM_TENANT, 1), model::tenant_entry(1, override_destination_root, override_source_root,
+                                                                     1, 1, 2'(BLACKHOLE), 5, 44));
+    table_write(table_address(7, MEM_TENANT, 2), model::tenant_entry(1, override_destination_root, override_source_root,
+                                                                     0, 1, 2'(FORWARD), 9, 33));
+    table_write(table_address(7, MEM_TENANT, 3), model::tenant_entry(1, override_destination_root, override_source_root,
+                                                                     1, 0, 2'(LOCAL), 2, 21));
+    tenant_rows = 4;
+    override_route_row = int'(model::trie_walk(3, MEM_DST_LEVEL0, override_destination_root, 32'h3202_0101).index);
+  endtask
+
+  // Stream lookups of 50.2.1.1 from 60.1.1.1 on tenant 96 from both ports across a write of its route record.
+  // Lookups accepted up to the acknowledge may see either word, and every later one the new word.
+  task automatic override_write_meets(int slice_code, logic [63:0] word, logic [31:0] older, logic [31:0] newer);
+    bit writing = 1;
+    int stated_before = stated_results;
+    int other_before = other_results;
+    fork
+      begin
+        wait_cycles(30);
+        table_write(table_address(slice_code, MEM_ROUTE, override_route_row), word);
+        either_until_edge = csr_ack_edge;
+        writing = 0;
+      end
+      begin
+        while (writing || cycle < csr_ack_edge + 60) begin
+          @(posedge clk);
+          for (int port = 0; port < 2; port++)
+            if (direct_queue[port].size() < 2)
+              send_stated(port, request_for(96, 32'h3202_0101, 32'h3c01_0101, random_word()), newer, 1, older);
+        end
+      end
+    join
+    drain();
+    either_until_edge = 64'h7fff_ffff_ffff_ffff;
+    note($sformatf("%0d lookups gave the old word and %0d the new", other_results - other_before,
+                   stated_results - stated_before));
+    if (other_results == other_before || stated_results == stated_before)
+      fail("bench: the write met no lookup of its entry");
+  endtask
+
+  task automatic test_override();
+    longint release_edge;
+    longint dropped_before;
+    longint first_accept [2];
+    logic [31:0] won_by_route;
+    logic [31:0] won_by_policy;
+    load_override_tables();
+    traffic(0, 0, 0, 100);
+    traffic(1, 0, 0, 100);
+
+    // Send a blackhole route of lower priority against a tagged policy, and a forward route in its place
+    note("blackhole route and forward route against a policy of greater priority");
+    won_by_route = stated_result(BLACKHOLE, BY_ROUTE, 16, 7, 32'h100);
+    won_by_policy = stated_result(FORWARD, BY_POLICY, 16, 7, 32'h300);
+    for (int i = 0; i < SLICES; i++) begin
+      send_case(0, 32'h3201_0101, 32'h3c01_0101, won_by_route);
+      send_case(0, 32'h3202_0101, 32'h3c01_0101, won_by_policy);
+    end
+    drain();
+
+    note("priorities, lengths, validity and tags around the blackhole rule");
+
+    // Compare equal priority and length, a longer policy of equal priority, and a policy of lower priority
+    send_case(0, 32'h3207_0101, 32'h3c07_0101, stated_result(BLACKHOLE, BY_ROUTE, 16, 12, 32'h100));
+    send_case(0, 32'h3203_0101, 32'h3c02_0001, stated_result(BLACKHOLE, BY_ROUTE, 16, 8, 32'h100));
+    send_case(0, 32'h3204_0101, 32'h3c02_0001, stated_result(FORWARD, BY_POLICY, 24, 8, 32'h300));
+    send_case(0, 32'h3201_0101, 32'h3c08_0101, stated_result(BLACKHOLE, BY_ROUTE, 16, 13, 32'h100));
+
+    // Take P away by its valid bit, by a miss and by the source trie's enable
+    send_case(0, 32'h3201_0101, 32'h3c04_0101, stated_result(BLACKHOLE, BY_ROUTE, 16, 33, 32'h100));
+    send_case(0, 32'h3201_0101, 32'h6309_0909, stated_result(BLACKHOLE, BY_ROUTE, 16, 33, 32'h100));
+    send_case(3, 32'h3201_0101, 32'h3c01_0101, stated_result(BLACKHOLE, BY_ROUTE, 16, 21, 32'h100));
+
+    // Take R away by its valid bit under a blackhole type, by the destination trie's enable and by a miss
+    send_case(0, 32'h3205_0101, 32'h3c01_0101, stated_result(FORWARD, BY_POLICY, 16, 7, 32'h300));
+    send_case(2, 32'h3201_0101, 32'h3c01_0101, stated_result(FORWARD, BY_POLICY, 16, 7, 32'h300));
+    send_case(0, 32'h6300_0001, 32'h3c01_0101, stated_result(FORWARD, BY_POLICY, 16, 7, 32'h300));
+
+    // Send a policy with tag 0, then blackhole policies against local, forward and blackhole routes
+    send_case(0, 32'h3201_0101, 32'h3c03_0101, stated_result(BLACKHOLE, BY_ROUTE, 16, 0, 32'h100));
+    send_case(0, 32'h3206_0101, 32'h3c05_0101, stated_result(BLACKHOLE, BY_POLICY, 16, 11, 32'h900));
+    send_case(0, 32'h3202_0101, 32'h3c05_0101, stated_result(BLACKHOLE, BY_POLICY, 16, 11, 32'h900));
+    send_case(0, 32'h3201_0101, 32'h3c05_0101, stated_result(BLACKHOLE, BY_ROUTE, 16, 11, 32'h100));
+
+    // Let the blackhole tenant default win only where neither R nor P does
+    send_case(1, 32'h6300_0001, 32'h6309_0909, stated_result(BLACKHOLE, BY_DEFAULT, 0, 44, 32'h500));
+    send_case(1, 32'h6300_0001, 32'h3c03_0101, stated_result(BLACKHOLE, BY_DEFAULT, 0, 0, 32'h500));
+    send_case(1, 32'h3202_0101, 32'h6309_0909, stated_result(FORWARD, BY_ROUTE, 16, 44, 32'h200));
+    send_case(1, 32'h3201_0101, 32'h6309_0909, stated_result(BLACKHOLE, BY_ROUTE, 16, 44, 32'h100));
+    send_case(1, 32'h6300_0001, 32'h3c01_0101, stated_result(FORWARD, BY_POLICY, 16, 7, 32'h300));
+    send_case(1, 32'h3205_0101, 32'h3c04_0101, stated_result(BLACKHOLE, BY_DEFAULT, 0, 44, 32'h500));
+    drain();
+
+    // Turn the record of 50.2/16 blackhole in slice 3, then forward again in every slice
+    note("route record of 50.2/16 in slice 3 turns blackhole under lookups of it");
+    won_by_route = stated_result(BLACKHOLE, BY_ROUTE, 16, 7, 32'h200);
+    override_write_meets(3, model::route_record(1, 16, 10, 2'(BLACKHOLE), 2), won_by_policy, won_by_route);
+    note("broadcast route record of 50.2/16 turns forward under lookups of it");
+    override_write_meets(7, model::route_record(1, 16, 10, 2'(FORWARD), 2), won_by_route, won_by_policy);
+
+    // Reset the core under random lookups of the loaded prefixes, then offer the first case from the first cycle
+    // after the release
+    note("rst_n in mid-traffic with blackhole routes loaded");
+    destination_pool.delete();
+    source_pool.delete();
+    for (int i = 1; i <= 7; i++) destination_pool.push_back(32'h3200_0101 | (32'(i) << 16));
+    for (int i = 1; i <= 8; i++) source_pool.push_back(32'h3c00_0101 | (32'(i) << 16));
+    destination_pool.push_back(32'h6300_0001);
+    source_pool.push_back(32'h6309_0909);
+    traffic(0, 1, 100, 90);
+    traffic(1, 1, 100, 90);
+    wait_cycles(200);
+    dropped_before = dropped_total;
+    @(posedge clk);
+    #0.05;
+    rst_n = 1'b0;
+    traffic_on[0] = 0;
+    traffic_on[1] = 0;
+    wait_cycles(4);
+    #0.1;
+    req_valid = '0;
+    won_by_route = stated_result(BLACKHOLE, BY_ROUTE, 16, 7, 32'h100);
+    for (int i = 0; i < 2 * SLICES; i++) send_case(0, 32'h3201_0101, 32'h3c01_0101, won_by_route);
+    wait_cycles(20);
+    #0.05;
+    rst_n = 1'b1;
+    release_edge = cycle;
+    first_accept = '{0, 0};
+    repeat (16) begin
+      @(negedge clk);
+      #0.002;
+      for (int port = 0; port < 2; port++)
+        if (first_accept[port] == 0 && accepted_last[port]) first_accept[port] = cycle + 1;
+    end
+    for (int port = 0; port < 2; port++)
+      if (first_accept[port] == 0 || first_accept[port] > release_edge + 9)
+        fail($sformatf("port %0d accepted no lookup within 8 cycles of rst_n rising", port));
+    drain();
+    note($sformatf("%0d lookups dropped by rst_n, first lookups after it accepted at edges %0d and %0d",
+                   dropped_total - dropped_before, first_accept[0] - release_edge, first_accept[1] - release_edge));
+    if (dropped_total == dropped_before) fail("bench: no lookup was in flight at rst_n");
+
+    // Load BYPASS before each reset of the TAP, then read IDCODE
+    note("IDCODE after trst_n and after Test-Logic-Reset by TMS");
+    tap_instruction(IR_BYPASS);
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
+    check_idcode("after trst_n");
+    tap_instruction(IR_BYPASS);
+    check_bypass("BYPASS before Test-Logic-Reset");
+    tap_reset_by_tms();
+    check_idcode("after Test-Logic-Reset by TMS");
+    note($sformatf("%0d directed lookups gave the specified result", stated_results + other_results));
+  endtask
+
   task automatic test_vectors();
-    string folder = "tests/cases/";
+    // Revision B's vectors are written from the patched model into the source copy
+    string folder = "build/revb/source/tests/cases/";
     string names [4] = '{"lookup_counts.hex", "lookup_writes.hex", "lookup_requests.hex", "lookup_expected.hex"};
     int writes;
     int requests;
@@ -2586,6 +2851,7 @@
       vector_done[i] = 0;
       direct_queue[port].push_back({1'b0, vector_requests[i][95:0]});
       direct_vector[port].push_back(i);
+      direct_stated[port].push_back('0);
     end
     traffic(0, 0, 0, 100);
     traffic(1, 0, 0, 100);
@@ -2608,6 +2874,9 @@
     // Clear every bench variable, since gate-level runs start them at random
     dropped_total = 0;
     closed_until = -1;
+    either_until_edge = 64'h7fff_ffff_ffff_ffff;
+    stated_results = 0;
+    other_results = 0;
     for (int port = 0; port < 2; port++) begin
       traffic(port, 0, 0, 100);
       ready_last[port] = 1'b0;
@@ -2621,6 +2890,7 @@
       last_accept_edge[port] = 0;
       sequence_index[port] = 0;
       next_tag[port] = '0;
+      presented_stated[port] = '0;
       outstanding[port] = 0;
       peak_outstanding[port] = 0;
       accepted_total[port] = 0;
@@ -2635,6 +2905,7 @@
         dropped_tag[port][tag] = 0;
         dropped_edge[port][tag] = 0;
         lookup_vector[port][tag] = -1;
+        lookup_stated[port][tag] = '0;
         lookup_expect_count[port][tag] = 0;
       end
     end
@@ -2659,8 +2930,13 @@
       "hotslice": test_hotslice();
       "onequeue": test_onequeue();
       "twoslices": test_twoslices();
+      "onequeue,twoslices": begin
+        test_onequeue();
+        test_twoslices();
+      end
       "vectors": test_vectors();
       "tableslot": test_tableslot();
+      "override": test_override();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
