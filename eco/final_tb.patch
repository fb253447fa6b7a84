diff -ruN a/tb/prq_tb.sv b/tb/prq_tb.sv
--- a/tb/prq_tb.sv	2026-12-25 17:23:14.701300300 +0000
+++ b/tb/prq_tb.sv	2026-12-25 17:23:18.214505959 +0000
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
@@ -1010,6 +1013,20 @@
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
+        OP_TAKEN: begin
+          $display("%0d requests taken, at most %0d allowed", pr_done, a);
+          if (pr_done > int'(a))
+            fail($sformatf("%0d requests taken, more than %0d", pr_done, a));
+        end
         OP_LATENCY: $display("FIGURE issue_latency_cycles %0d", max_latency);
         OP_BANK_REPORT: $display("largest bounded wait for rp_: %0d cycles", max_bank_wait);
         OP_FULL_RATE: begin
diff -ruN a/tb/prq_tb_pkg.sv b/tb/prq_tb_pkg.sv
--- a/tb/prq_tb_pkg.sv	2026-12-25 17:23:14.701353259 +0000
+++ b/tb/prq_tb_pkg.sv	2026-12-25 17:23:18.213979704 +0000
@@ -49,6 +49,8 @@
   localparam int OP_END = 13;
   localparam int OP_FULL_RATE = 14;
   localparam int OP_TEST_MODE = 15;
+  localparam int OP_RATE = 16;
+  localparam int OP_TAKEN = 17;
 
   // Read checks
   localparam int CHK_EXACT = 0;
@@ -85,7 +87,7 @@
   function automatic bit core_register(logic [15:0] address);
     logic [15:0] a;
     a = address & 16'hFFFC;
-    return a == 16'h0100 || a == 16'h0180 || (a >= 16'h0140 && a < 16'h0168);
+    return a == 16'h0100 || a == 16'h0180 || (a >= 16'h0140 && a < 16'h016C);
   endfunction
 
   function automatic logic [31:0] xorshift(logic [31:0] state);
diff -ruN a/tb/unit/run.sh b/tb/unit/run.sh
--- a/tb/unit/run.sh	2026-12-25 17:23:14.701434952 +0000
+++ b/tb/unit/run.sh	2026-12-25 17:23:14.708388517 +0000
@@ -3,15 +3,16 @@
 set -u
 cd "$(dirname "$0")/../.."
 
-build=build/unit
+build=${UNIT_BUILD:-build/unit}
+models=${UNIT_MODELS:-models}
 mkdir -p "$build"
 passed=0
 failed=0
 
-icg=models/ICGx1_ASAP7_75t_R.v
-macros="models/fakeram_256x128.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v"
+icg=$models/ICGx1_ASAP7_75t_R.v
+macros="$models/fakeram_256x128.v $models/fakeregfile_128x64.v $models/fakeregfile_64x64.v"
 crossing="rtl/prq_sync.sv rtl/prq_reset_sync.sv rtl/prq_clock_gate.sv $icg"
-csr="rtl/prq_csr.sv rtl/prq_csr_regs.sv rtl/prq_csr_core.sv rtl/prq_csr_counters.sv $crossing"
+csr="rtl/prq_pkg.sv rtl/prq_csr.sv rtl/prq_csr_regs.sv rtl/prq_csr_core.sv rtl/prq_csr_counters.sv $crossing"
 event="rtl/prq_event.sv rtl/prq_event_core.sv rtl/prq_event_link.sv $crossing"
 sram="rtl/prq_sram_1p_256x128.sv rtl/prq_sram_2p_128x64.sv rtl/prq_sram_2p_64x64.sv $macros"
 
@@ -33,7 +34,8 @@
   record $? "lint $top"
 }
 
-lint prq_csr $csr
+# The counters import the package whole, so its other constants show up as unused.
+lint prq_csr -Wno-UNUSEDPARAM $csr
 lint prq_event $event
 lint prq_sync rtl/prq_sync.sv
 lint prq_reset_sync rtl/prq_reset_sync.sv
diff -ruN a/tb/unit/tb_csr.sv b/tb/unit/tb_csr.sv
--- a/tb/unit/tb_csr.sv	2026-12-25 17:23:14.701606443 +0000
+++ b/tb/unit/tb_csr.sv	2026-12-25 17:23:14.708551402 +0000
@@ -13,6 +13,10 @@
   always #0.5555 core_clk = ~core_clk;
   always #2.5 reg_clk = ~reg_clk;
 
+  localparam logic [31:0] ID_VALUE = 32'h5052_5131;
+  localparam int COUNTERS = 11;
+  localparam int QUOTA = 10;
+
   int errors = 0;
 
   // outputs are unknown until the reset synchronizers have seen a clock edge
@@ -51,7 +55,7 @@
   logic [127:0] tbl_wdata;
   logic         tbl_done;
   logic [127:0] tbl_rdata;
-  logic [19:0]  cnt_inc;
+  logic [21:0]  cnt_inc;
   logic         rearm_valid;
   logic         rearm_all;
   logic [3:0]   rearm_cause;
@@ -172,8 +176,10 @@
   end
 
   // counter reference, increments driven on core_clk
-  logic [31:0] reference[10];
+  logic [31:0] reference[COUNTERS];
   logic        count_enable = 1'b0;
+  logic [21:0] steady_increment = '0;
+  int          clear_hits[COUNTERS] = '{default: 0};
 
   function automatic logic [31:0] saturate_add(input logic [31:0] a, input logic [1:0] b);
     logic [32:0] s;
@@ -183,22 +189,27 @@
 
   // The reference follows the unit's own register stage and takes the clear from
   // the agent, so that it matches at every cycle, traffic or not.
-  logic [19:0] increment_q;
+  logic [21:0] increment_q;
 
   always @(posedge core_clk) begin
     increment_q <= cnt_inc;
     if (core_rst) begin
-      for (int k = 0; k < 10; k++)
+      for (int k = 0; k < COUNTERS; k++)
         reference[k] <= '0;
     end else begin
-      for (int k = 0; k < 10; k++) begin
-        if (u_dut.u_core.u_counters.clear && u_dut.u_core.u_counters.clear_select == 4'(k))
+      for (int k = 0; k < COUNTERS; k++) begin
+        if (u_dut.u_core.u_counters.clear && u_dut.u_core.u_counters.clear_select == 4'(k)) begin
           reference[k] <= saturate_add('0, increment_q[2*k +: 2]);
-        else
+          if (increment_q[2*k +: 2] != 2'd0)
+            clear_hits[k]++;
+        end else
           reference[k] <= saturate_add(reference[k], increment_q[2*k +: 2]);
       end
     end
-    cnt_inc <= (count_enable && !core_rst) ? 20'($urandom) & 20'($urandom) : '0;
+    if (core_rst)
+      cnt_inc <= '0;
+    else
+      cnt_inc <= count_enable ? 22'($urandom) & 22'($urandom) : steady_increment;
   end
 
   // acknowledge monitor
@@ -300,7 +311,7 @@
     reg_write32(16'h0100, {1'b0, guest, 6'd0, way, index, 4'd0, op});
     want = {op, index, way, guest, operand};
     checks++;
-    if ((op >= 1) && (op <= 7)) begin
+    if ((op >= 1) && (op <= 8)) begin
       if (command_log.size() != log_start + 1)
         fail($sformatf("table command %0d ran %0d times", op, command_log.size() - log_start));
       else if (command_log[log_start] != want)
@@ -315,9 +326,17 @@
     core_cycles(4);
   endtask
 
+  // the same step on one counter every cycle, then quiet
+  task automatic steady_count(input int k, input logic [1:0] step, input int n);
+    steady_increment = 22'(step) << (2 * k);
+    core_cycles(n);
+    steady_increment = '0;
+    core_cycles(4);
+  endtask
+
   task automatic check_counters(input string what);
     logic [31:0] got;
-    for (int k = 0; k < 10; k++) begin
+    for (int k = 0; k < COUNTERS; k++) begin
       reg_read32(16'h0140 + 16'(4 * k), got);
       expect32($sformatf("%s counter %0d", what, k), got, reference[k]);
     end
@@ -356,13 +375,13 @@
     #0.1;
 
     // local registers
-    expect_read(16'h0000, 32'h5052_5130);
+    expect_read(16'h0000, ID_VALUE);
     expect_read(16'h0004, 32'h0);
     reg_write32(16'h0004, 32'hdead_beef);
     expect_read(16'h0004, 32'hdead_beef);
     expect_read(16'h0007, 32'hdead_beef);
     reg_write32(16'h0000, 32'h1234_5678);
-    expect_read(16'h0000, 32'h5052_5130);
+    expect_read(16'h0000, ID_VALUE);
     reg_write32(16'h0020, 32'h1234_5678);
     expect_read(16'h0020, 32'h0);
     write_operand(128'h0011_2233_4455_6677_8899_aabb_ccdd_eeff);
@@ -384,6 +403,7 @@
     for (int op = 3; op <= 6; op += 2)
       table_command(4'(op), 8'(op), 2'(op), 7'(op), operand);
     table_command(4'd6, 8'h00, 2'd0, 7'd127, operand);
+    table_command(4'd8, 8'h00, 2'd0, 7'd5, operand);
     table_command(4'd0, 8'h00, 2'd0, 7'd1, operand);
     table_command(4'd9, 8'h00, 2'd0, 7'd1, operand);
     table_command(4'd15, 8'h00, 2'd0, 7'd1, operand);
@@ -416,7 +436,7 @@
       logic [31:0] low;
       logic [31:0] high;
       int k;
-      k = n % 10;
+      k = n % COUNTERS;
       low = reference[k];
       reg_read32(16'h0140 + 16'(4 * k), value);
       high = reference[k];
@@ -425,6 +445,7 @@
         fail($sformatf("counter %0d read %0d outside %0d..%0d", k, value, low, high));
     end
     reg_write32(16'h0164, 32'h0);
+    reg_write32(16'h0168, 32'h0);
     wait_quiet_counters();
     check_counters("clear under traffic");
 
@@ -436,6 +457,8 @@
     reference[6] = 32'h7fff_fffe;
     u_dut.u_core.u_counters.count_q[7] = 32'h0000_fffd;
     reference[7] = 32'h0000_fffd;
+    u_dut.u_core.u_counters.count_q[QUOTA] = 32'hffff_fffe;
+    reference[QUOTA] = 32'hffff_fffe;
     count_enable = 1'b1;
     core_cycles(50);
     wait_quiet_counters();
@@ -444,6 +467,42 @@
     reg_write32(16'h0154, 32'h0);
     check_counters("cleared from saturation");
 
+    // every counter up to its maximum and held there
+    // A 32-bit count cannot be reached by traffic, so the count is preloaded
+    // just below the top and then stepped across it.
+    for (int k = 0; k < COUNTERS; k++) begin
+      for (int step = 1; step <= 3; step++) begin
+        @(negedge core_clk);
+        u_dut.u_core.u_counters.count_q[k] = 32'hffff_fffe - 32'(step);
+        reference[k] = 32'hffff_fffe - 32'(step);
+        steady_count(k, 2'(step), 4);
+        expect32($sformatf("counter %0d after steps of %0d across the top", k, step), reference[k], 32'hffff_ffff);
+        expect_read(16'h0140 + 16'(4 * k), 32'hffff_ffff);
+      end
+    end
+
+    // a clear that meets an increment keeps the increment
+    // The step is held on from before the write to after the acknowledge,
+    // so the cycle in which the clear lands is sure to carry one.
+    for (int k = 0; k < COUNTERS; k++) begin
+      for (int step = 1; step <= 3; step++) begin
+        int hits_before;
+        @(negedge core_clk);
+        u_dut.u_core.u_counters.count_q[k] = 32'hffff_ffff;
+        reference[k] = 32'hffff_ffff;
+        hits_before = clear_hits[k];
+        steady_increment = 22'(step) << (2 * k);
+        reg_write32(16'h0140 + 16'(4 * k), 32'h0);
+        steady_increment = '0;
+        core_cycles(4);
+        checks++;
+        if (clear_hits[k] != hits_before + 1)
+          fail($sformatf("clear of counter %0d met %0d increments", k, clear_hits[k] - hits_before));
+        expect_read(16'h0140 + 16'(4 * k), reference[k]);
+      end
+    end
+    check_counters("after the clears");
+
     // core_ready low holds a core access
     force core_ready = 1'b0;
     acks_before = acks;
@@ -499,7 +558,7 @@
       @(negedge reg_rst);
       #0.1;
       reg_access(1'b0, pass == 0 ? 16'h0000 : 16'h0140, 'x, value, cycles);
-      expect32("first access after reg reset", value, pass == 0 ? 32'h5052_5130 : reference[0]);
+      expect32("first access after reg reset", value, pass == 0 ? ID_VALUE : reference[0]);
       checks++;
       if (pass == 0 && cycles != 2)
         fail($sformatf("first access after reg reset took %0d edges", cycles));
@@ -527,7 +586,7 @@
     if (command_log.size() != log_before + 1)
       fail("command across a core reset did not run after it");
     expect_read(16'h0004, 32'h0bad_cafe);
-    for (int k = 0; k < 10; k++)
+    for (int k = 0; k < COUNTERS; k++)
       expect32("counter cleared by core reset", reference[k], 32'h0);
     check_counters("after core reset");
 
@@ -594,7 +653,7 @@
         table_command(4'd2, 8'(n), 2'(n), 7'd0, operand);
         expect_result(table_answer({4'd2, 8'(n), 2'(n), 7'd0, operand}));
       end else if (kind == 2) begin
-        reg_read32(16'h0140 + 16'(4 * (n % 10)), value);
+        reg_read32(16'h0140 + 16'(4 * (n % COUNTERS)), value);
       end else begin
         reg_write32(16'h0180, 32'(n));
       end
