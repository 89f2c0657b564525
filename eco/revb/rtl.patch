--- a/rtl/rlu_pkg.sv
+++ b/rtl/rlu_pkg.sv
@@ -135,6 +135,6 @@
   localparam logic [3:0] IR_MBIST_START = 4'b0011;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h0524_C001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1524_C001;
 
 endpackage
--- a/rtl/rlu_record_stage.sv
+++ b/rtl/rlu_record_stage.sv
@@ -42,6 +42,7 @@
   logic [5:0] route_length;
   logic [5:0] policy_length;
   logic [5:0] policy_tag;
+  logic       route_blackhole;
   logic       policy_wins;
   logic       route_wins;
   logic [1:0] chosen_type;
@@ -69,7 +70,11 @@
   assign policy_length = policy_word[POLICY_LENGTH_HI:POLICY_LENGTH_LO];
   assign policy_tag = policy_word[POLICY_PTAG_HI:POLICY_PTAG_LO];
 
-  assign policy_wins = policy_valid && policy_tag != 6'd0 && (!route_valid || policy_priority > route_priority ||
+  // A valid blackhole route is never overridden
+  assign route_blackhole = route_valid && route_word[ROUTE_TYPE_HI:ROUTE_TYPE_LO] == TYPE_BLACKHOLE;
+
+  assign policy_wins = policy_valid && policy_tag != 6'd0 && !route_blackhole && (!route_valid ||
+                       policy_priority > route_priority ||
                        (policy_priority == route_priority && policy_length > route_length));
   assign route_wins = ~policy_wins & route_valid;
 
