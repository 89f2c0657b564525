// Tenant table stage

module rlu_tenant_stage
  import rlu_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        stage6_clock,

  input  logic        lookup,
  input  logic [1:0]  tenant_high,
  input  logic [4:0]  tenant_row,
  output logic        table_enable,
  output logic [4:0]  table_address,

  input  logic [45:14] tenant_word,
  output logic        destination_enable,
  output logic [6:0]  destination_root,
  output logic        source_enable,
  output logic [6:0]  source_root,

  output logic        error,
  output logic [1:0]  default_type,
  output logic [6:0]  default_group,
  output logic [5:0]  default_tag
);

  logic entry_read;
  logic entry_valid;

  // Read the entry unless the tenant is served by no slice
  assign table_enable = lookup & (tenant_high != 2'b11);
  assign table_address = tenant_row;

  always_ff @(posedge clk) begin
    if (!reset_n)
      entry_read <= 1'b0;
    else
      entry_read <= table_enable;
  end

  // Trie roots, straight to the level-0 macros
  assign entry_valid = entry_read & tenant_word[TENANT_VALID];
  assign destination_enable = entry_valid & tenant_word[TENANT_DST_ENABLE];
  assign destination_root = tenant_word[TENANT_DST_ROOT_HI:TENANT_DST_ROOT_LO];
  assign source_enable = entry_valid & tenant_word[TENANT_SRC_ENABLE];
  assign source_root = tenant_word[TENANT_SRC_ROOT_HI:TENANT_SRC_ROOT_LO];

  // Tenant defaults, edge 6
  always_ff @(posedge stage6_clock) begin
    error <= ~entry_valid;
    default_type <= tenant_word[TENANT_TYPE_HI:TENANT_TYPE_LO];
    default_group <= tenant_word[TENANT_GROUP_HI:TENANT_GROUP_LO];
    default_tag <= tenant_word[TENANT_PTAG_HI:TENANT_PTAG_LO];
  end

endmodule
