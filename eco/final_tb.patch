diff -ruN a/tb/prq_tb.sv b/tb/prq_tb.sv
--- a/tb/prq_tb.sv	2026-12-25 11:51:07.059461024 +0000
+++ b/tb/prq_tb.sv	2026-12-25 11:51:25.243969795 +0000
@@ -807,6 +807,7 @@
   logic [63:0] a, b, c;
 
   int reads_checked = 0;
+  real rate;
 
   task automatic check_read(logic [31:0] data);
     int check, guest, p1, p2, expected_value;
@@ -826,6 +827,8 @@
       CHK_EITHER:
         if (data !== expected && data !== other)
           fail($sformatf("read %h: expected %h or %h, seen %h", a[15:0], expected, other, data));
+        else if (expected !== other)
+          $display("read %h: %h, the %s allowed value", a[15:0], data, data === expected ? "first" : "other");
       CHK_EVT_DIFF: begin
         expected_value = p1 - (evt_handshakes - evt_mark);
         $display("events kept %0d, dropped %0d of %0d", evt_handshakes - evt_mark, data, p1);
@@ -1010,6 +1013,15 @@
           $display("FIGURE responses_per_cycle %0.4f",
                    real'(window_end_responses - window_start_responses) / real'(window_end_cycle - window_start_cycle));
         end
+        OP_RATE: begin
+          if (window_end_cycle <= window_start_cycle)
+            fail("no measured window for the request rate");
+          rate = real'(window_end_requests - window_start_requests) / real'(window_end_cycle - window_start_cycle);
+          $display("window of %0d cycles: %0d requests, %0.4f a cycle", window_end_cycle - window_start_cycle,
+                   window_end_requests - window_start_requests, rate);
+          if (rate < real'(a) / 1000.0)
+            fail($sformatf("%0.4f requests a cycle in the window, below %0.3f", rate, real'(a) / 1000.0));
+        end
         OP_LATENCY: $display("FIGURE issue_latency_cycles %0d", max_latency);
         OP_BANK_REPORT: $display("largest bounded wait for rp_: %0d cycles", max_bank_wait);
         OP_FULL_RATE: begin
diff -ruN a/tb/prq_tb_pkg.sv b/tb/prq_tb_pkg.sv
--- a/tb/prq_tb_pkg.sv	2026-12-25 07:38:16.092044939 +0000
+++ b/tb/prq_tb_pkg.sv	2026-12-25 07:38:16.253474420 +0000
@@ -49,6 +49,7 @@
   localparam int OP_END = 13;
   localparam int OP_FULL_RATE = 14;
   localparam int OP_TEST_MODE = 15;
+  localparam int OP_RATE = 16;
 
   // Read checks
   localparam int CHK_EXACT = 0;
@@ -85,7 +86,7 @@
   function automatic bit core_register(logic [15:0] address);
     logic [15:0] a;
     a = address & 16'hFFFC;
-    return a == 16'h0100 || a == 16'h0180 || (a >= 16'h0140 && a < 16'h0168);
+    return a == 16'h0100 || a == 16'h0180 || (a >= 16'h0140 && a < 16'h016C);
   endfunction
 
   function automatic logic [31:0] xorshift(logic [31:0] state);
