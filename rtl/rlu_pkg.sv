// Route lookup engine constants

package rlu_pkg;

  // Sizes
  localparam int SLICES = 6;
  localparam int TRIE_LEVELS = 8;
  localparam int MACROS_PER_SLICE = 20;
  localparam int REQ_BITS = 96;
  localparam int RES_BITS = 40;

  // Request fields
  localparam int REQ_TAG_HI = 95;
  localparam int REQ_TAG_LO = 88;
  localparam int REQ_TENANT_HI = 87;
  localparam int REQ_TENANT_LO = 80;
  localparam int REQ_DST_HI = 79;
  localparam int REQ_DST_LO = 48;
  localparam int REQ_SRC_HI = 47;
  localparam int REQ_SRC_LO = 16;
  localparam int REQ_HASH_HI = 15;
  localparam int REQ_HASH_LO = 0;

  // Result fields
  localparam int RES_TAG_HI = 39;
  localparam int RES_TAG_LO = 32;
  localparam int RES_TYPE_HI = 31;
  localparam int RES_TYPE_LO = 30;
  localparam int RES_SOURCE_HI = 29;
  localparam int RES_SOURCE_LO = 28;
  localparam int RES_LENGTH_HI = 27;
  localparam int RES_LENGTH_LO = 22;
  localparam int RES_PTAG_HI = 21;
  localparam int RES_PTAG_LO = 16;
  localparam int RES_NEXTHOP_HI = 15;
  localparam int RES_NEXTHOP_LO = 0;

  // Result type and decision source codes
  localparam logic [1:0] TYPE_FORWARD = 2'd0;
  localparam logic [1:0] TYPE_BLACKHOLE = 2'd1;
  localparam logic [1:0] TYPE_LOCAL = 2'd2;
  localparam logic [1:0] TYPE_ERROR = 2'd3;
  localparam logic [1:0] SOURCE_ROUTE = 2'd0;
  localparam logic [1:0] SOURCE_POLICY = 2'd1;
  localparam logic [1:0] SOURCE_TENANT = 2'd2;

  // Tenant table word
  localparam int TENANT_VALID = 45;
  localparam int TENANT_DST_ROOT_HI = 44;
  localparam int TENANT_DST_ROOT_LO = 38;
  localparam int TENANT_SRC_ROOT_HI = 37;
  localparam int TENANT_SRC_ROOT_LO = 31;
  localparam int TENANT_DST_ENABLE = 30;
  localparam int TENANT_SRC_ENABLE = 29;
  localparam int TENANT_TYPE_HI = 28;
  localparam int TENANT_TYPE_LO = 27;
  localparam int TENANT_GROUP_HI = 26;
  localparam int TENANT_GROUP_LO = 20;
  localparam int TENANT_PTAG_HI = 19;
  localparam int TENANT_PTAG_LO = 14;

  // Trie node word
  localparam int NODE_INTERNAL_HI = 14;
  localparam int NODE_INTERNAL_LO = 0;
  localparam int NODE_EXTERNAL_HI = 30;
  localparam int NODE_EXTERNAL_LO = 15;
  localparam int NODE_CHILD_HI = 37;
  localparam int NODE_CHILD_LO = 31;
  localparam int NODE_RESULT_HI = 45;
  localparam int NODE_RESULT_LO = 38;

  // Route record
  localparam int ROUTE_VALID = 63;
  localparam int ROUTE_LENGTH_HI = 61;
  localparam int ROUTE_LENGTH_LO = 56;
  localparam int ROUTE_PRIORITY_HI = 55;
  localparam int ROUTE_PRIORITY_LO = 48;
  localparam int ROUTE_TYPE_HI = 47;
  localparam int ROUTE_TYPE_LO = 46;
  localparam int ROUTE_GROUP_HI = 45;
  localparam int ROUTE_GROUP_LO = 39;

  // Policy record
  localparam int POLICY_VALID = 33;
  localparam int POLICY_LENGTH_HI = 32;
  localparam int POLICY_LENGTH_LO = 27;
  localparam int POLICY_PRIORITY_HI = 26;
  localparam int POLICY_PRIORITY_LO = 19;
  localparam int POLICY_PTAG_HI = 18;
  localparam int POLICY_PTAG_LO = 13;
  localparam int POLICY_TYPE_HI = 12;
  localparam int POLICY_TYPE_LO = 11;
  localparam int POLICY_GROUP_HI = 10;
  localparam int POLICY_GROUP_LO = 4;

  // Next-hop group
  localparam int GROUP_BASE_HI = 15;
  localparam int GROUP_BASE_LO = 0;
  localparam int GROUP_SIZE_HI = 23;
  localparam int GROUP_SIZE_LO = 16;

  // Operation kinds on the slice bus
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  // Table access fields on op_data
  localparam int OP_MEMORY_HI = 76;
  localparam int OP_MEMORY_LO = 72;
  localparam int OP_ROW_HI = 71;
  localparam int OP_ROW_LO = 64;

  // Memory codes of the register port, equal to the macro index of the fail map
  localparam logic [4:0] MEM_TENANT = 5'd0;
  localparam logic [4:0] MEM_DST_LEVEL0 = 5'd1;
  localparam logic [4:0] MEM_SRC_LEVEL0 = 5'd9;
  localparam logic [4:0] MEM_ROUTE = 5'd17;
  localparam logic [4:0] MEM_POLICY = 5'd18;
  localparam logic [4:0] MEM_GROUP = 5'd19;
  localparam logic [4:0] MEM_TOP = 5'd31;

  // Register port slice codes
  localparam logic [2:0] SLICE_INVALID = 3'd6;
  localparam logic [2:0] SLICE_BROADCAST = 3'd7;

  // Top registers
  localparam logic [7:0] REG_ID = 8'd0;
  localparam logic [7:0] REG_SCRATCH = 8'd1;
  localparam logic [7:0] REG_STATUS = 8'd2;
  localparam logic [63:0] ID_VALUE = 64'h5052_4C55_0001_0000;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_START = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h0524_C001;

endpackage
