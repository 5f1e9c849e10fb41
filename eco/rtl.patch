diff -ruN a/rtl/pimc.sv b/rtl/pimc.sv
--- a/rtl/pimc.sv	2026-12-26 03:29:28.283627632 +0000
+++ b/rtl/pimc.sv	2026-12-26 03:29:28.454001311 +0000
@@ -92,6 +92,7 @@
   logic [5:0]              load_address;
   logic [63:0]             load_data;
   logic                    s0_miss;
+  logic [3:0]              res_saturated;
 
   pimc_config #(
     .TAPS (TAPS)
@@ -105,6 +106,7 @@
     .ref_drop      (ref_drop),
     .rx_drop       (rx_drop),
     .miss          (s0_miss),
+    .saturated     (res_saturated),
     .enable        (enable),
     .enable_next   (enable_next),
     .restart       (restart),
@@ -264,7 +266,8 @@
     .ext_address   (ext_address),
     .ext_data      (ext_data),
     .res_valid     (res_valid),
-    .res_data      (res_data)
+    .res_data      (res_data),
+    .res_saturated (res_saturated)
   );
 
 endmodule
diff -ruN a/rtl/pimc_config.sv b/rtl/pimc_config.sv
--- a/rtl/pimc_config.sv	2026-12-26 03:29:28.283788043 +0000
+++ b/rtl/pimc_config.sv	2026-12-26 03:29:28.454195836 +0000
@@ -14,6 +14,7 @@
   input  logic [3:0]             ref_drop,
   input  logic [3:0]             rx_drop,
   input  logic                   miss,
+  input  logic [3:0]             saturated,
   output logic [3:0]             enable,
   output logic [3:0]             enable_next,
   output logic [3:0]             restart,
@@ -292,7 +293,8 @@
   for (genvar path = 0; path < 4; path++) begin : g_alarm
     assign alarm_set[path]   = ref_drop[path] | rx_drop[path]
                              | (miss && slot == 2'(path))
-                             | (refused && word_path == 2'(path));
+                             | (refused && word_path == 2'(path))
+                             | saturated[path];
     assign alarm_clear[path] = config_valid && is_alarm_clear && word_path == 2'(path);
   end
 
diff -ruN a/rtl/pimc_loop.sv b/rtl/pimc_loop.sv
--- a/rtl/pimc_loop.sv	2026-12-26 03:29:28.283989881 +0000
+++ b/rtl/pimc_loop.sv	2026-12-26 03:29:28.453744389 +0000
@@ -27,7 +27,8 @@
   input  logic [63:0]            ext_data,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [3:0]             res_valid,
-  output logic [127:0]           res_data
+  output logic [127:0]           res_data,
+  output logic [3:0]             res_saturated
 );
 
   // ==========================================================================
@@ -207,7 +208,8 @@
     .rx_bypass (rx_q[7]),
     .residual  (residual),
     .res_valid (res_valid),
-    .res_data  (res_data)
+    .res_data  (res_data),
+    .saturated (res_saturated)
   );
 
   // ==========================================================================
diff -ruN a/rtl/pimc_residual.sv b/rtl/pimc_residual.sv
--- a/rtl/pimc_residual.sv	2026-12-26 03:29:28.284142277 +0000
+++ b/rtl/pimc_residual.sv	2026-12-26 03:29:28.453558139 +0000
@@ -14,7 +14,8 @@
   input  logic [31:0]  rx_bypass,
   output logic [3:0][31:0] residual,
   output logic [3:0]   res_valid,
-  output logic [127:0] res_data
+  output logic [127:0] res_data,
+  output logic [3:0]   saturated
 );
 
   // ==========================================================================
@@ -72,6 +73,24 @@
 
   assign residual_next = use_entry ? {round(difference_i_q), round(difference_q_q)} : rx_bypass;
 
+  // A residual beyond 16 bits, for the alarm. The compare is written apart
+  // from the rounding and reads the difference registers directly.
+  function automatic logic saturates(input logic [25:0] value);
+    return $signed(value) > 26'sd131069 || $signed(value) < -26'sd131073;
+  endfunction
+
+  logic [3:0] saturated_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturated_q <= '0;
+    end else begin
+      for (int p = 0; p < 4; p++) begin
+        saturated_q[p] <= lane_q[p] && use_entry && (saturates(difference_i_q) || saturates(difference_q_q));
+      end
+    end
+  end
+
   logic [3:0] res_valid_q;
   logic [127:0] res_data_q;
 
@@ -105,5 +124,6 @@
   assign residual = residual_q;
   assign res_valid = res_valid_q;
   assign res_data = res_data_q;
+  assign saturated = saturated_q;
 
 endmodule
