--- a/rtl/rlu_mbist_collar.sv
+++ b/rtl/rlu_mbist_collar.sv
@@ -30,8 +30,10 @@
   assign mismatch = bist_expect ? ~&ram_read_data : |ram_read_data;
 
   // Sticky fail flag
+  // A slice reset leaves the flag as it is, because the TAP may take the fail
+  // map after the reset. The flag is defined from the first run's start on.
   always_ff @(posedge clk) begin
-    if (!reset_n || bist_clear)
+    if (bist_clear)
       bist_fail <= 1'b0;
     else if (check && mismatch)
       bist_fail <= 1'b1;
--- a/rtl/rlu_mbist_seq.sv
+++ b/rtl/rlu_mbist_seq.sv
@@ -42,9 +42,12 @@
   logic                  done_cleared;
   logic [1:0]            settle_count;
 
+  // Leave the start synchronizer without a reset, so that a core reset alone
+  // keeps the level in view. trst_n clears the level itself, and the
+  // synchronizer follows it within two edges.
   rlu_sync #(.WIDTH(1)) u_start_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (start),
     .q     (start_sync)
   );
@@ -54,9 +57,10 @@
   // Run sequence
   // The slices hold bist_done until they see the next start, so the run waits
   // for every done to fall before it waits for them all to rise.
-  // A core reset leaves the ports closed until the start synchronizer has
-  // settled. A start level that is still high then restarts the run with the
-  // ports kept closed, rather than letting lookups in for a few cycles.
+  // A core reset leaves the ports closed for the settle cycles and keeps done,
+  // which the TAP may be taking. A start level that is still high then opens
+  // the ports if its run has finished, and restarts the run if not. Done
+  // follows the start level down in reset too, which also clears it at power-up.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state <= SETTLE;
@@ -66,19 +70,25 @@
       bist_start <= 1'b0;
       close_ports <= 1'b1;
       busy <= 1'b0;
-      done <= 1'b0;
+      if (!start_sync) begin
+        done <= 1'b0;
+      end
     end else begin
       bist_start <= 1'b0;
       case (state)
         SETTLE: begin
           settle_count <= settle_count + 1'b1;
           if (settle_count == 2'(SETTLE_CYCLES - 1)) begin
-            if (start_sync) begin
+            if (start_sync && done) begin
+              close_ports <= 1'b0;
+              state <= FINISHED;
+            end else if (start_sync) begin
               busy <= 1'b1;
               drain_count <= '0;
               state <= DRAIN;
             end else begin
               close_ports <= 1'b0;
+              done <= 1'b0;
               state <= IDLE;
             end
           end
--- a/rtl/rlu_pkg.sv
+++ b/rtl/rlu_pkg.sv
@@ -135,6 +135,6 @@
   localparam logic [3:0] IR_MBIST_START = 4'b0011;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1524_C001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2524_C001;
 
 endpackage
--- a/rtl/rlu_table_ctrl_core.sv
+++ b/rtl/rlu_table_ctrl_core.sv
@@ -87,7 +87,6 @@
       outstanding <= '0;
       discard <= 1'b0;
       table_acknowledge <= 1'b0;
-      table_rdata <= '0;
       running <= 1'b0;
     end else begin
       running <= 1'b1;
@@ -98,13 +97,11 @@
             table_issue <= slice_mask;
             outstanding <= slice_mask;
             discard <= 1'b0;
-            table_rdata <= '0;
             state <= ACCESS;
           end
         end
         ACCESS: begin
           outstanding <= remaining;
-          table_rdata <= table_rdata | returned;
           if (!request_sync) begin
             discard <= 1'b1;
           end
@@ -127,6 +124,16 @@
     end
   end
 
+  // Read word
+  // The word has no reset and is loaded only from a slice's answer. After a
+  // core reset that cut the handshake, the register-port half may still take
+  // it, and an access that runs again reads the same row.
+  always_ff @(posedge clk) begin
+    if (state == ACCESS && tab_rvalid != '0) begin
+      table_rdata <= returned;
+    end
+  end
+
   assign busy = state == ACCESS;
 
 endmodule
--- a/rtl/rlu_tap.sv
+++ b/rtl/rlu_tap.sv
@@ -126,18 +126,24 @@
   assign done_rise = done_sync & ~done_previous;
 
   // Set the start level on the falling edge in Update-DR, and drop it on the
-  // falling edge after the core's done has been seen
+  // falling edge after the core's done has been seen. The sight of done wins
+  // over a start in the same cycle: that start comes while the level is still
+  // high, so it starts no second run.
   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       mbist_start <= 1'b0;
+    end else if (mbist_start && done_seen) begin
+      mbist_start <= 1'b0;
     end else if (start_update) begin
       mbist_start <= 1'b1;
-    end else if (done_seen) begin
-      mbist_start <= 1'b0;
     end
   end
 
-  // Note the start and the core's done for the status register
+  // Note the start and the core's done for the status register. The rising
+  // edge that leaves Update-DR comes after the falling edge at which the start
+  // set the level, so a start that the level took finds it high, and one that
+  // came as the level fell finds it low and leaves the status as it is. The
+  // sight of done wins over a start at the same edge, so no start hides it.
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       started <= 1'b0;
@@ -145,11 +151,11 @@
       done_previous <= 1'b0;
     end else begin
       done_previous <= done_sync;
-      if (start_update) begin
+      if (mbist_start && done_rise) begin
+        done_seen <= 1'b1;
+      end else if (start_update && mbist_start) begin
         started <= 1'b1;
         done_seen <= 1'b0;
-      end else if (mbist_start && done_rise) begin
-        done_seen <= 1'b1;
       end
     end
   end
