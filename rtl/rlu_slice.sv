// Route lookup slice

module rlu_slice
  import rlu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic        op_port,
  input  logic        op_lane,
  input  logic [95:0] op_data,

  output logic        res_valid,
  output logic        res_port,
  output logic        res_lane,
  output logic [39:0] res_data,

  output logic        tab_rvalid,
  output logic [63:0] tab_rdata,

  input  logic        bist_start,
  output logic        bist_done,
  output logic [19:0] bist_fail_map,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic             reset_n;
  logic             take;
  logic [25:4]      valid;
  logic [26:4]      stage_clock;

  logic [1:0]       tenant_high;
  logic [4:0]       tenant_row;
  logic [31:0]      destination_stage4;
  logic [31:0]      source_stage4;
  logic [31:0]      destination_stage5;
  logic [31:0]      source_stage5;
  logic [31:0]      destination_stage6;
  logic [31:0]      source_stage6;

  logic [19:0]      table_access;
  logic             table_write;
  logic [7:0]       table_row;
  logic [63:0]      table_data;
  logic [7:0]       destination_select;
  logic [7:0]       source_select;
  logic [63:0]      destination_readback;
  logic [63:0]      source_readback;

  logic             bist_start_q;
  logic             bist_select;
  logic             bist_write;
  logic [7:0]       bist_address;
  logic             bist_pattern;
  logic             bist_access;
  logic             bist_expect;

  logic             tenant_enable;
  logic [4:0]       tenant_address;
  logic [45:0]      tenant_word;
  logic             destination_root_enable;
  logic [6:0]       destination_root;
  logic             source_root_enable;
  logic [6:0]       source_root;

  logic [7:0]       destination_enable;
  logic [7:0][6:0]  destination_address;
  logic [7:0][63:0] destination_words;
  logic [7:0][45:0] destination_nodes;
  logic [7:0]       source_enable;
  logic [7:0][6:0]  source_address;
  logic [7:0][63:0] source_words;
  logic [7:0][45:0] source_nodes;
  logic             destination_found;
  logic [7:0]       destination_index;
  logic             source_found;
  logic [7:0]       source_index;

  logic             route_enable;
  logic [7:0]       route_address;
  logic [63:0]      route_word;
  logic             policy_enable;
  logic [7:0]       policy_address;
  logic [33:0]      policy_word;
  logic             group_enable;
  logic [6:0]       group_address;
  logic [63:0]      group_word;
  logic             result_error;
  logic [15:0]      member;

  // Reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Lookup valid, edges 4 to 25
  // A table access is not a lookup here. Its token runs in the table port.
  assign take = op_valid & (op_kind == OP_LOOKUP);

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= '0;
    else
      valid <= {valid[24:4], take};
  end

  // Stage clock gates, edges 4 to 26
  // The test enable is scan_en alone, not scan_en or test mode. Capture cycles then clock each stage through its
  // own enable, so that the enable logic is observed by the patterns like any other logic.
  for (genvar stage = 4; stage <= 26; stage++) begin : gen_gate
    rlu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage == 4 ? take : valid[stage == 4 ? 4 : stage - 1]),
      .test_enable (scan_en),
      .gated_clock (stage_clock[stage])
    );
  end

  // Input register, edge 4
  always_ff @(posedge stage_clock[4]) begin
    tenant_high <= op_data[REQ_TENANT_HI:REQ_TENANT_HI - 1];
    tenant_row <= op_data[REQ_TENANT_LO + 4:REQ_TENANT_LO];
    destination_stage4 <= op_data[REQ_DST_HI:REQ_DST_LO];
    source_stage4 <= op_data[REQ_SRC_HI:REQ_SRC_LO];
  end

  // Tag, port and lane, edges 4 to 25
  for (genvar stage = 4; stage <= 25; stage++) begin : gen_carry
    logic [7:0] tag;
    logic       port;
    logic       lane;

    if (stage == 4) begin : gen_input
      always_ff @(posedge stage_clock[stage]) begin
        tag <= op_data[REQ_TAG_HI:REQ_TAG_LO];
        port <= op_port;
        lane <= op_lane;
      end
    end else begin : gen_delay
      always_ff @(posedge stage_clock[stage]) begin
        tag <= gen_carry[stage - 1].tag;
        port <= gen_carry[stage - 1].port;
        lane <= gen_carry[stage - 1].lane;
      end
    end
  end

  // Flow hash, edges 4 to 24
  for (genvar stage = 4; stage <= 24; stage++) begin : gen_hash
    logic [15:0] hash;

    if (stage == 4) begin : gen_input
      always_ff @(posedge stage_clock[stage]) begin
        hash <= op_data[REQ_HASH_HI:REQ_HASH_LO];
      end
    end else begin : gen_delay
      always_ff @(posedge stage_clock[stage]) begin
        hash <= gen_hash[stage - 1].hash;
      end
    end
  end

  // Table access port
  rlu_table_port u_table_port (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .op_valid           (op_valid),
    .op_kind            (op_kind),
    .op_data            (op_data[76:0]),
    .bist_select        (bist_select),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .bist_access        (bist_access),
    .access             (table_access),
    .write              (table_write),
    .row                (table_row),
    .data               (table_data),
    .tenant_word        (tenant_word),
    .route_word         (route_word),
    .policy_word        (policy_word),
    .group_word         (group_word),
    .destination_select (destination_select),
    .source_select      (source_select),
    .destination_word   (destination_readback),
    .source_word        (source_readback),
    .tab_rvalid         (tab_rvalid),
    .tab_rdata          (tab_rdata)
  );

  // MBIST controller
  always_ff @(posedge clk) begin
    if (!reset_n)
      bist_start_q <= 1'b0;
    else
      bist_start_q <= bist_start;
  end

  rlu_mbist_ctrl u_mbist (
    .clk           (clk),
    .reset_n       (reset_n),
    .start         (bist_start_q),
    .collar_select (bist_select),
    .step_write    (bist_write),
    .step_address  (bist_address),
    .step_pattern  (bist_pattern),
    .access        (bist_access),
    .expect_ones   (bist_expect),
    .done          (bist_done)
  );

  // Tenant table, read at edge 5
  rlu_memory #(
    .ADDRESS_BITS (5),
    .WIDTH        (46)
  ) u_tenant_memory (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .lookup_enable  (tenant_enable),
    .lookup_address (tenant_address),
    .table_access   (table_access[MEM_TENANT]),
    .table_write    (table_write),
    .table_row      (table_row[4:0]),
    .table_data     (table_data[45:0]),
    .bist_access    (bist_access),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_start_q),
    .bist_fail      (bist_fail_map[MEM_TENANT]),
    .read_data      (tenant_word)
  );

  rlu_tenant_stage u_tenant_stage (
    .clk                (clk),
    .reset_n            (reset_n),
    .stage6_clock       (stage_clock[6]),
    .lookup             (valid[4]),
    .tenant_high        (tenant_high),
    .tenant_row         (tenant_row),
    .table_enable       (tenant_enable),
    .table_address      (tenant_address),
    .tenant_word        (tenant_word[45:14]),
    .destination_enable (destination_root_enable),
    .destination_root   (destination_root),
    .source_enable      (source_root_enable),
    .source_root        (source_root),
    .error              (gen_tenant[6].error),
    .default_type       (gen_tenant[6].default_type),
    .default_group      (gen_tenant[6].default_group),
    .default_tag        (gen_tenant[6].default_tag)
  );

  // Tenant result fields, edges 6 to 22
  for (genvar stage = 6; stage <= 22; stage++) begin : gen_tenant
    logic       error;
    logic [1:0] default_type;
    logic [6:0] default_group;
    logic [5:0] default_tag;

    if (stage > 6) begin : gen_delay
      always_ff @(posedge stage_clock[stage]) begin
        error <= gen_tenant[stage - 1].error;
        default_type <= gen_tenant[stage - 1].default_type;
        default_group <= gen_tenant[stage - 1].default_group;
        default_tag <= gen_tenant[stage - 1].default_tag;
      end
    end
  end

  // Trie addresses, edges 5 and 6
  always_ff @(posedge stage_clock[5]) begin
    destination_stage5 <= destination_stage4;
    source_stage5 <= source_stage4;
  end

  always_ff @(posedge stage_clock[6]) begin
    destination_stage6 <= destination_stage5;
    source_stage6 <= source_stage5;
  end

  // Node memories, level k read at edge 6 + 2k
  for (genvar level = 0; level < TRIE_LEVELS; level++) begin : gen_node
    rlu_memory #(
      .ADDRESS_BITS (7),
      .WIDTH        (64)
    ) u_destination_memory (
      .clk            (clk),
      .reset_n        (reset_n),
      .test_mode      (test_mode),
      .lookup_enable  (destination_enable[level]),
      .lookup_address (destination_address[level]),
      .table_access   (table_access[MEM_DST_LEVEL0 + level]),
      .table_write    (table_write),
      .table_row      (table_row[6:0]),
      .table_data     (table_data),
      .bist_access    (bist_access),
      .bist_expect    (bist_expect),
      .bist_clear     (bist_start_q),
      .bist_fail      (bist_fail_map[MEM_DST_LEVEL0 + level]),
      .read_data      (destination_words[level])
    );

    rlu_memory #(
      .ADDRESS_BITS (7),
      .WIDTH        (64)
    ) u_source_memory (
      .clk            (clk),
      .reset_n        (reset_n),
      .test_mode      (test_mode),
      .lookup_enable  (source_enable[level]),
      .lookup_address (source_address[level]),
      .table_access   (table_access[MEM_SRC_LEVEL0 + level]),
      .table_write    (table_write),
      .table_row      (table_row[6:0]),
      .table_data     (table_data),
      .bist_access    (bist_access),
      .bist_expect    (bist_expect),
      .bist_clear     (bist_start_q),
      .bist_fail      (bist_fail_map[MEM_SRC_LEVEL0 + level]),
      .read_data      (source_words[level])
    );

    assign destination_nodes[level] = destination_words[level][45:0];
    assign source_nodes[level] = source_words[level][45:0];
  end

  // Trie read-back, one register beside each trie's columns
  rlu_table_readback #(
    .WORDS (TRIE_LEVELS)
  ) u_destination_readback (
    .clk     (clk),
    .scan_en (scan_en),
    .select  (destination_select),
    .words   (destination_words),
    .word    (destination_readback)
  );

  rlu_table_readback #(
    .WORDS (TRIE_LEVELS)
  ) u_source_readback (
    .clk     (clk),
    .scan_en (scan_en),
    .select  (source_select),
    .words   (source_words),
    .word    (source_readback)
  );

  // Destination and source tries
  rlu_trie u_destination_trie (
    .clk          (clk),
    .reset_n      (reset_n),
    .stage_clock  (stage_clock[21:6]),
    .root_enable  (destination_root_enable),
    .root_address (destination_root),
    .address      (destination_stage6),
    .node_enable  (destination_enable),
    .node_address (destination_address),
    .node_words   (destination_nodes),
    .found        (destination_found),
    .index        (destination_index)
  );

  rlu_trie u_source_trie (
    .clk          (clk),
    .reset_n      (reset_n),
    .stage_clock  (stage_clock[21:6]),
    .root_enable  (source_root_enable),
    .root_address (source_root),
    .address      (source_stage6),
    .node_enable  (source_enable),
    .node_address (source_address),
    .node_words   (source_nodes),
    .found        (source_found),
    .index        (source_index)
  );

  // Route and policy records, read at edge 22
  rlu_memory #(
    .ADDRESS_BITS (8),
    .WIDTH        (64)
  ) u_route_memory (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .lookup_enable  (route_enable),
    .lookup_address (route_address),
    .table_access   (table_access[MEM_ROUTE]),
    .table_write    (table_write),
    .table_row      (table_row),
    .table_data     (table_data),
    .bist_access    (bist_access),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_start_q),
    .bist_fail      (bist_fail_map[MEM_ROUTE]),
    .read_data      (route_word)
  );

  rlu_memory #(
    .ADDRESS_BITS (8),
    .WIDTH        (34)
  ) u_policy_memory (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .lookup_enable  (policy_enable),
    .lookup_address (policy_address),
    .table_access   (table_access[MEM_POLICY]),
    .table_write    (table_write),
    .table_row      (table_row),
    .table_data     (table_data[33:0]),
    .bist_access    (bist_access),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_start_q),
    .bist_fail      (bist_fail_map[MEM_POLICY]),
    .read_data      (policy_word)
  );

  rlu_record_stage u_record_stage (
    .stage22_clock      (stage_clock[22]),
    .stage23_clock      (stage_clock[23]),
    .lookup             (valid[21]),
    .destination_found  (destination_found),
    .destination_index  (destination_index),
    .source_found       (source_found),
    .source_index       (source_index),
    .route_enable       (route_enable),
    .route_address      (route_address),
    .policy_enable      (policy_enable),
    .policy_address     (policy_address),
    .route_word         (route_word[63:39]),
    .policy_word        (policy_word[33:4]),
    .decide             (valid[22]),
    .error              (gen_tenant[22].error),
    .default_type       (gen_tenant[22].default_type),
    .default_group      (gen_tenant[22].default_group),
    .default_tag        (gen_tenant[22].default_tag),
    .group_enable       (group_enable),
    .group_address      (group_address),
    .result_type        (gen_result[23].result_type),
    .result_source      (gen_result[23].result_source),
    .result_length      (gen_result[23].result_length),
    .result_tag         (gen_result[23].result_tag),
    .result_error       (result_error)
  );

  // Next-hop groups, read at edge 23
  rlu_memory #(
    .ADDRESS_BITS (7),
    .WIDTH        (64)
  ) u_group_memory (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .lookup_enable  (group_enable),
    .lookup_address (group_address),
    .table_access   (table_access[MEM_GROUP]),
    .table_write    (table_write),
    .table_row      (table_row[6:0]),
    .table_data     (table_data),
    .bist_access    (bist_access),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_start_q),
    .bist_fail      (bist_fail_map[MEM_GROUP]),
    .read_data      (group_word)
  );

  rlu_nexthop_stage u_nexthop_stage (
    .stage24_clock (stage_clock[24]),
    .stage25_clock (stage_clock[25]),
    .error         (result_error),
    .group_word    (group_word[23:0]),
    .hash          (gen_hash[24].hash),
    .member        (member)
  );

  // Result fields, edges 23 to 25
  for (genvar stage = 23; stage <= 25; stage++) begin : gen_result
    logic [1:0] result_type;
    logic [1:0] result_source;
    logic [5:0] result_length;
    logic [5:0] result_tag;

    if (stage > 23) begin : gen_delay
      always_ff @(posedge stage_clock[stage]) begin
        result_type <= gen_result[stage - 1].result_type;
        result_source <= gen_result[stage - 1].result_source;
        result_length <= gen_result[stage - 1].result_length;
        result_tag <= gen_result[stage - 1].result_tag;
      end
    end
  end

  // Output register, edge 26
  always_ff @(posedge clk) begin
    if (!reset_n)
      res_valid <= 1'b0;
    else
      res_valid <= valid[25];
  end

  always_ff @(posedge stage_clock[26]) begin
    res_port <= gen_carry[25].port;
    res_lane <= gen_carry[25].lane;
    res_data <= {gen_carry[25].tag, gen_result[25].result_type, gen_result[25].result_source,
                 gen_result[25].result_length, gen_result[25].result_tag, member};
  end

  // Scan chains are stitched in the netlist
  assign scan_out = 8'd0;

endmodule
