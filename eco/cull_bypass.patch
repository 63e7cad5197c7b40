CONTROL register with CULL_BYPASS, against the frozen RTL of release 1.1
(commit 91ad74f).

Reason: bring-up of the renderer needs the occupancy cull turned off. While
CONTROL.CULL_BYPASS is 1 every present candidate is kept, whatever its coarse
and fine bits. The change is made as an ECO on the release 1.1 layout, and
make eco-rtl applies this patch to a copy of the frozen RTL and compares the
result with rtl/.

diff --git a/rtl/hge.sv b/rtl/hge.sv
index 194cb8b..2c7f8c1 100644
--- a/rtl/hge.sv
+++ b/rtl/hge.sv
@@ -76,6 +76,7 @@ module hge #(
     logic        acknowledge;
     logic [31:0] acknowledge_data;
     logic [95:0] resolution;
+    logic        cull_bypass;
 
     hge_cfg_port cfg_port (
         .clock        (cfg_clk),
@@ -143,6 +144,7 @@ module hge #(
         .reset           (flush),
         .grid_reset      (core_reset),
         .stop            (stop),
+        .bypass          (cull_bypass),
         .scan_en         (scan_en),
         .in_valid        (in_valid),
         .in_ready        (in_ready),
@@ -299,6 +301,7 @@ module hge #(
         .acknowledge     (acknowledge),
         .read_data       (acknowledge_data),
         .resolution      (resolution),
+        .cull_bypass     (cull_bypass),
         .core_reset      (core_reset),
         .busy            (busy),
         .survivor_valid  (survivor_valid),
diff --git a/rtl/hge_cull.sv b/rtl/hge_cull.sv
index 33a2b82..7afaac1 100644
--- a/rtl/hge_cull.sv
+++ b/rtl/hge_cull.sv
@@ -7,6 +7,7 @@ module hge_cull (
     input  logic         reset,
     input  logic         grid_reset,
     input  logic         stop,
+    input  logic         bypass,
     input  logic         scan_en,
     input  logic         in_valid,
     output logic         in_ready,
@@ -221,6 +222,7 @@ module hge_cull (
     logic [3:0][61:0] c1_lane;
     logic [3:0]       c1_present;
     logic [3:0]       c1_candidate;
+    logic             c1_bypass;
 
     hge_clock_gate c1_gate (
         .clock       (clock),
@@ -232,7 +234,8 @@ module hge_cull (
     always_ff @(posedge c1_clock) begin
         c1_lane <= c0_lane;
         c1_present <= c0_present;
-        c1_candidate <= c0_present & coarse_bit;
+        c1_candidate <= c0_present & (coarse_bit | {4{bypass}});
+        c1_bypass <= bypass;
     end
 
     // ------------------------------------------------------------------------
@@ -288,6 +291,7 @@ module hge_cull (
     logic [3:0]       c2_parity;
     logic [1:0]       c2_read;
     logic [1:0][7:0]  c2_address;
+    logic             c2_bypass;
 
     hge_clock_gate c2_gate (
         .clock       (clock),
@@ -305,6 +309,7 @@ module hge_cull (
         c2_count <= popcount(c1_candidate);
         c2_read <= fine_read;
         c2_address <= fine_address;
+        c2_bypass <= c1_bypass;
     end
 
     // ------------------------------------------------------------------------
@@ -351,6 +356,7 @@ module hge_cull (
     logic [3:0]       read_candidate;
     logic [3:0]       read_same;
     logic [3:0]       read_parity;
+    logic             read_bypass;
 
     hge_clock_gate read_gate (
         .clock       (clock),
@@ -366,6 +372,7 @@ module hge_cull (
         read_same <= c2_same;
         read_parity <= c2_parity;
         read_count <= c2_count;
+        read_bypass <= c2_bypass;
     end
 
     // ------------------------------------------------------------------------
@@ -382,7 +389,7 @@ module hge_cull (
         assign word = bank_data[read_parity[i]];
         assign fine_bit[i] = word[cell_of(read_lane[i])];
         assign kept_by_rule[i] = read_candidate[i] & ~read_same[i];
-        assign keep[i] = kept_by_rule[i] | (read_candidate[i] & fine_bit[i]);
+        assign keep[i] = kept_by_rule[i] | (read_candidate[i] & (fine_bit[i] | read_bypass));
     end
 
     logic c3_clock;
diff --git a/rtl/hge_regs.sv b/rtl/hge_regs.sv
index 13e5a45..9d2c1c3 100644
--- a/rtl/hge_regs.sv
+++ b/rtl/hge_regs.sv
@@ -13,6 +13,7 @@ module hge_regs (
     output logic        acknowledge,
     output logic [31:0] read_data,
     output logic [95:0] resolution,
+    output logic        cull_bypass,
     input  logic        core_reset,
     input  logic        busy,
     input  logic        survivor_valid,
@@ -184,6 +185,22 @@ module hge_regs (
         assign resolution[12*l +: 12] = value;
     end
 
+    // ------------------------------------------------------------------------
+    // CONTROL
+    // ------------------------------------------------------------------------
+
+    logic control_write;
+
+    assign control_write = write_access & (address == 8'h44);
+
+    always_ff @(posedge clock) begin
+        if (reset) begin
+            cull_bypass <= 1'b0;
+        end else if (control_write) begin
+            cull_bypass <= write_data[0];
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Read
     // ------------------------------------------------------------------------
@@ -208,6 +225,7 @@ module hge_regs (
             8'h34:   register_value = {20'd0, level_resolution[5]};
             8'h38:   register_value = {20'd0, level_resolution[6]};
             8'h3C:   register_value = {20'd0, level_resolution[7]};
+            8'h44:   register_value = {31'd0, cull_bypass};
             default: register_value = '0;
         endcase
     end
