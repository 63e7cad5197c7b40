CONTROL.COUNT_HOLD (release 1.3): CONTROL bit 1 holds the five counters.
Change of the register block against the RTL of release 1.2 (commit 6bbf917),
made as a metal-only ECO from the spare cells (specification, section 13).
Applied by make eco-rtl with patch -p1 in a copy of that RTL.

diff -ru a/rtl/hge_regs.sv b/rtl/hge_regs.sv
--- a/rtl/hge_regs.sv
+++ b/rtl/hge_regs.sv
@@ -131,13 +131,16 @@
     assign count_step[3] = popcount(error_lanes);
     assign count_step[4] = 3'd1;
 
+    // CONTROL.COUNT_HOLD stops every count from the cycle after its write
+    logic count_hold;
+
     for (genvar i = 0; i < COUNTERS; i++) begin : counter
         logic        count_clock;
         logic [31:0] value;
 
         hge_clock_gate count_gate (
             .clock       (clock),
-            .enable      (reset | count_event[i]),
+            .enable      (reset | (count_event[i] & ~count_hold)),
             .test_enable (scan_en),
             .gated_clock (count_clock)
         );
@@ -201,6 +204,14 @@
         end
     end
 
+    always_ff @(posedge clock) begin
+        if (reset) begin
+            count_hold <= 1'b0;
+        end else if (control_write) begin
+            count_hold <= write_data[1];
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Read
     // ------------------------------------------------------------------------
@@ -225,7 +236,7 @@
             8'h34:   register_value = {20'd0, level_resolution[5]};
             8'h38:   register_value = {20'd0, level_resolution[6]};
             8'h3C:   register_value = {20'd0, level_resolution[7]};
-            8'h44:   register_value = {31'd0, cull_bypass};
+            8'h44:   register_value = {30'd0, count_hold, cull_bypass};
             default: register_value = '0;
         endcase
     end
