EVT_MASK, a mask of event causes at 0x0184, on the first stepping's RTL (Jablonec-PRQ
specification, Counters and events).

diff -ruN a/rtl/prq.sv b/rtl/prq.sv
--- a/rtl/prq.sv	2026-12-27 08:15:36.845532446 +0000
+++ b/rtl/prq.sv	2026-12-27 08:15:36.868054967 +0000
@@ -235,6 +235,7 @@
   logic        rearm_all;
   logic [3:0]  rearm_cause;
   logic [6:0]  rearm_guest;
+  logic [4:0]  evt_mask;
 
   // Scan chains are stitched after placement.
   assign scan_out = '0;
@@ -633,7 +634,8 @@
     .rearm_valid     (rearm_valid),
     .rearm_all       (rearm_all),
     .rearm_cause     (rearm_cause),
-    .rearm_guest     (rearm_guest)
+    .rearm_guest     (rearm_guest),
+    .evt_mask        (evt_mask)
   );
 
   // Events
@@ -662,6 +664,7 @@
     .rearm_all       (rearm_all),
     .rearm_cause     (rearm_cause),
     .rearm_guest     (rearm_guest),
+    .evt_mask        (evt_mask),
     .evt_dropped_inc (evt_dropped_inc),
     .evt_valid       (evt_valid),
     .evt_data        (evt_data),
diff -ruN a/rtl/prq_csr.sv b/rtl/prq_csr.sv
--- a/rtl/prq_csr.sv	2026-12-27 08:15:36.845633044 +0000
+++ b/rtl/prq_csr.sv	2026-12-27 08:15:36.868252145 +0000
@@ -33,7 +33,9 @@
   output logic         rearm_valid,
   output logic         rearm_all,
   output logic [3:0]   rearm_cause,
-  output logic [6:0]   rearm_guest
+  output logic [6:0]   rearm_guest,
+
+  output logic [4:0]   evt_mask
 );
 
   logic         request_toggle;
@@ -89,7 +91,8 @@
     .rearm_valid        (rearm_valid),
     .rearm_all          (rearm_all),
     .rearm_cause        (rearm_cause),
-    .rearm_guest        (rearm_guest)
+    .rearm_guest        (rearm_guest),
+    .evt_mask           (evt_mask)
   );
 
 endmodule
diff -ruN a/rtl/prq_csr_core.sv b/rtl/prq_csr_core.sv
--- a/rtl/prq_csr_core.sv	2026-12-27 08:15:36.845656513 +0000
+++ b/rtl/prq_csr_core.sv	2026-12-27 08:15:36.868407729 +0000
@@ -2,7 +2,8 @@
 // request toggle moves, waits for core_ready, carries it out (a table command
 // through the datapath, a counter read or clear, or a re-arm) and flips the
 // acknowledge toggle. A register-side reset lets an access already taken run to
-// its end, so the datapath always sees tbl_done, but no acknowledge is sent.
+// its end, so the datapath always sees tbl_done, but no acknowledge is sent. The
+// agent also holds EVT_MASK, which the event path reads in every cycle.
 module prq_csr_core (
   input  logic         core_clk,
   input  logic         scan_en,
@@ -33,7 +34,9 @@
   output logic         rearm_valid,
   output logic         rearm_all,
   output logic [3:0]   rearm_cause,
-  output logic [6:0]   rearm_guest
+  output logic [6:0]   rearm_guest,
+
+  output logic [4:0]   evt_mask
 );
 
   logic         crossing_rst;
@@ -62,6 +65,7 @@
   logic         is_table;
   logic         is_counter;
   logic         is_rearm;
+  logic         is_mask;
   logic         table_run;
   logic         table_read;
   logic         execute;
@@ -69,6 +73,7 @@
   logic [31:0]  counter_value;
   logic         clear_q;
   logic [3:0]   clear_select_q;
+  logic [4:0]   evt_mask_q;
 
   logic         unused_data_bits;
 
@@ -109,6 +114,7 @@
   assign is_table   = offset_q == 6'h00;
   assign is_counter = (offset_q[5:4] == 2'b01) && (offset_q[3:0] < 4'd10);
   assign is_rearm   = offset_q == 6'h20;
+  assign is_mask    = offset_q == 6'h21;
   assign table_run  = write_q && is_table && (data_q[3:0] != 4'd0) && (data_q[3:0] < 4'd8);
   assign table_read = (data_q[3:0] == 4'd2) || (data_q[3:0] == 4'd4) || (data_q[3:0] == 4'd7);
   assign execute    = busy_q && !table_valid_q && core_ready;
@@ -165,6 +171,8 @@
       result_q <= tbl_rdata;
     else if (execute && !table_run)
       result_q[31:0] <= is_counter ? counter_value : '0;
+    if (busy_q && !table_valid_q && is_mask)
+      result_q[4:0] <= evt_mask_q;
   end
 
   assign unused_data_bits = ^{data_q[23:18], data_q[7]};
@@ -185,6 +193,17 @@
       clear_select_q <= offset_q[3:0];
   end
 
+  // event mask
+  // A write lands on the edge after the take and is repeated while busy_q holds,
+  // so it applies before core_ready rises. The register stays on core_clk, not
+  // gated_clk, to match the metal change that adds it to the first stepping.
+  always_ff @(posedge core_clk) begin
+    if (core_rst)
+      evt_mask_q <= '0;
+    else if (busy_q && write_q && is_mask)
+      evt_mask_q <= data_q[4:0];
+  end
+
   prq_csr_counters u_counters (
     .clk          (gated_clk),
     .rst          (core_rst),
@@ -210,4 +229,6 @@
   assign rearm_cause = data_q[11:8];
   assign rearm_guest = data_q[6:0];
 
+  assign evt_mask = evt_mask_q;
+
 endmodule
diff -ruN a/rtl/prq_event.sv b/rtl/prq_event.sv
--- a/rtl/prq_event.sv	2026-12-27 08:15:36.845776305 +0000
+++ b/rtl/prq_event.sv	2026-12-27 08:15:36.868559238 +0000
@@ -20,6 +20,8 @@
   input  logic [3:0]  rearm_cause,
   input  logic [6:0]  rearm_guest,
 
+  input  logic [4:0]  evt_mask,
+
   output logic [1:0]  evt_dropped_inc,
 
   // event link
@@ -46,6 +48,7 @@
     .rearm_all       (rearm_all),
     .rearm_cause     (rearm_cause),
     .rearm_guest     (rearm_guest),
+    .evt_mask        (evt_mask),
     .evt_dropped_inc (evt_dropped_inc),
     .write_gray      (write_gray),
     .read_gray       (read_gray),
diff -ruN a/rtl/prq_event_core.sv b/rtl/prq_event_core.sv
--- a/rtl/prq_event_core.sv	2026-12-27 08:15:36.845801994 +0000
+++ b/rtl/prq_event_core.sv	2026-12-27 08:15:36.868719825 +0000
@@ -1,10 +1,10 @@
 // Core side of the event path on core_clk. Events from the three sources are
-// registered, checked against the armed bits of their cause and guest, and
-// written in source order into a four-entry queue while it has room. An armed
-// event that finds no room, or arrives while the register side is in reset, is
-// dropped and counted, and its pair stays armed. The queue feeds the write side
-// of an eight-entry asynchronous FIFO whose storage sits here and whose Gray
-// write pointer the register side synchronizes.
+// registered unless EVT_MASK masks their cause, checked against the armed bits
+// of their cause and guest, and written in source order into a four-entry queue
+// while it has room. An armed event that finds no room, or arrives while the
+// register side is in reset, is dropped and counted, and its pair stays armed.
+// The queue feeds the write side of an eight-entry asynchronous FIFO whose
+// storage sits here and whose Gray write pointer the register side synchronizes.
 module prq_event_core (
   input  logic         core_clk,
   input  logic         scan_en,
@@ -22,6 +22,8 @@
   input  logic [3:0]   rearm_cause,
   input  logic [6:0]   rearm_guest,
 
+  input  logic [4:0]   evt_mask,
+
   output logic [1:0]   evt_dropped_inc,
 
   output logic [3:0]   write_gray,
@@ -36,6 +38,7 @@
   logic                        root_en_q;
   logic                        gated_clk;
 
+  logic [2:0]                  masked;
   logic [2:0]                  valid_q;
   logic [2:0][RECORD_BITS-1:0] record_q;
   logic [2:0][6:0]             guest;
@@ -87,15 +90,28 @@
     .gated_clk   (gated_clk)
   );
 
+  // cause mask
+  // Source 1 carries causes 1 to 3, told apart by bits 1:0 of its cause.
+  always_comb begin
+    masked[0] = evt_mask[0];
+    case (ev_cause[5:4])
+      2'd1:    masked[1] = evt_mask[1];
+      2'd2:    masked[1] = evt_mask[2];
+      default: masked[1] = evt_mask[3];
+    endcase
+    masked[2] = evt_mask[4];
+  end
+
   // input registers
   // These stay on the free-running clock because an event comes without notice,
-  // and the root gate opens for the cycle after it.
+  // and the root gate opens for the cycle after it. A masked event is not taken
+  // into valid_q, so it neither reaches the queue nor touches its armed bit.
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       valid_q       <= '0;
       rearm_valid_q <= 1'b0;
     end else begin
-      valid_q       <= ev_valid;
+      valid_q       <= ev_valid & ~masked;
       rearm_valid_q <= rearm_valid;
     end
   end
