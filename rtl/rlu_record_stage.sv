// Record stage and override decision

module rlu_record_stage
  import rlu_pkg::*;
(
  input  logic        stage22_clock,
  input  logic        stage23_clock,

  input  logic        lookup,
  input  logic        destination_found,
  input  logic [7:0]  destination_index,
  input  logic        source_found,
  input  logic [7:0]  source_index,
  output logic        route_enable,
  output logic [7:0]  route_address,
  output logic        policy_enable,
  output logic [7:0]  policy_address,

  input  logic [63:39] route_word,
  input  logic [33:4]  policy_word,
  input  logic        decide,
  input  logic        error,
  input  logic [1:0]  default_type,
  input  logic [6:0]  default_group,
  input  logic [5:0]  default_tag,
  output logic        group_enable,
  output logic [6:0]  group_address,

  output logic [1:0]  result_type,
  output logic [1:0]  result_source,
  output logic [5:0]  result_length,
  output logic [5:0]  result_tag,
  output logic        result_error
);

  logic       route_read;
  logic       policy_read;
  logic       route_valid;
  logic       policy_valid;
  logic [7:0] route_priority;
  logic [7:0] policy_priority;
  logic [5:0] route_length;
  logic [5:0] policy_length;
  logic [5:0] policy_tag;
  logic       policy_wins;
  logic       route_wins;
  logic [1:0] chosen_type;
  logic [1:0] chosen_source;
  logic [5:0] chosen_length;
  logic [5:0] chosen_tag;

  // Record reads, edge 22
  assign route_enable = lookup & destination_found;
  assign route_address = destination_index;
  assign policy_enable = lookup & source_found;
  assign policy_address = source_index;

  always_ff @(posedge stage22_clock) begin
    route_read <= route_enable;
    policy_read <= policy_enable;
  end

  // Override decision on the two records
  assign route_valid = route_read & route_word[ROUTE_VALID];
  assign policy_valid = policy_read & policy_word[POLICY_VALID];
  assign route_priority = route_word[ROUTE_PRIORITY_HI:ROUTE_PRIORITY_LO];
  assign policy_priority = policy_word[POLICY_PRIORITY_HI:POLICY_PRIORITY_LO];
  assign route_length = route_word[ROUTE_LENGTH_HI:ROUTE_LENGTH_LO];
  assign policy_length = policy_word[POLICY_LENGTH_HI:POLICY_LENGTH_LO];
  assign policy_tag = policy_word[POLICY_PTAG_HI:POLICY_PTAG_LO];

  assign policy_wins = policy_valid && policy_tag != 6'd0 && (!route_valid || policy_priority > route_priority ||
                       (policy_priority == route_priority && policy_length > route_length));
  assign route_wins = ~policy_wins & route_valid;

  // Next-hop group of the winner, straight to the group macro
  always_comb begin
    if (policy_wins)
      group_address = policy_word[POLICY_GROUP_HI:POLICY_GROUP_LO];
    else if (route_wins)
      group_address = route_word[ROUTE_GROUP_HI:ROUTE_GROUP_LO];
    else
      group_address = default_group;
  end

  assign group_enable = decide & ~error;

  // Result fields
  always_comb begin
    if (policy_wins) begin
      chosen_type = policy_word[POLICY_TYPE_HI:POLICY_TYPE_LO];
      chosen_source = SOURCE_POLICY;
      chosen_length = policy_length;
    end else if (route_wins) begin
      chosen_type = route_word[ROUTE_TYPE_HI:ROUTE_TYPE_LO];
      chosen_source = SOURCE_ROUTE;
      chosen_length = route_length;
    end else begin
      chosen_type = default_type;
      chosen_source = SOURCE_TENANT;
      chosen_length = 6'd0;
    end
  end

  assign chosen_tag = policy_valid ? policy_tag : default_tag;

  // Result register, edge 23
  always_ff @(posedge stage23_clock) begin
    result_type <= error ? TYPE_ERROR : chosen_type;
    result_source <= error ? SOURCE_TENANT : chosen_source;
    result_length <= error ? 6'd0 : chosen_length;
    result_tag <= error ? 6'd0 : chosen_tag;
    result_error <= error;
  end

endmodule
