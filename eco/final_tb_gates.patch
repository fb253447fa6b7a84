diff -ruN a/tb/prq_gates_tb.sv b/tb/prq_gates_tb.sv
--- a/tb/prq_gates_tb.sv	2026-12-25 18:11:47.526680254 +0000
+++ b/tb/prq_gates_tb.sv	2026-12-25 18:11:47.699094016 +0000
@@ -7,13 +7,17 @@
   // The enables are read through a probe bound into every root gate cell, because no port shows
   // whether a gate is open. The main testbench also runs on flat netlists, so the check stays out of
   // it, and the bind finds the cells both in the RTL and in the flat netlist that mutants are drawn on.
-  localparam int ROOT_GATES = 27;
+  localparam int ROOT_GATES = 28;
 
   // A guest response dropped at its match (stage 8) raises its event a stage later, and the event is
   // written into the FIFO three cycles after that.
   localparam int SETTLE_CORE_CYCLES = 12;
   // Two synchronizer stages for the FIFO write pointer, a cycle of phase, and the link's enable flop
   localparam int SETTLE_REG_CYCLES = 4;
+  // A mark goes from the ring stage through the close queue and the side slot to its bank's read, match
+  // and write, which keeps the bank's gate open for 15 cycles after the refused request's pr_ handshake.
+  // Its event leaves at the ring stage, so this bound runs beside the settle time above, not after it.
+  localparam int MARK_CYCLES = 15;
 
   bind ICGx1_ASAP7_75t_R prq_gate_probe u_probe (.ENA(ENA));
 
@@ -76,6 +80,8 @@
 
       quiet = $realtime - last_activity;
       settle = SETTLE_CORE_CYCLES * tb.period_ns + SETTLE_REG_CYCLES * reg_period;
+      if (settle < MARK_CYCLES * tb.period_ns)
+        settle = MARK_CYCLES * tb.period_ns;
       // An enable that falls at the edge where the settle time ends still reads 1 there, so the check
       // starts after that edge.
       if (quiet > settle) begin
