--- a/rtl/prq_resp.sv
+++ b/rtl/prq_resp.sv
@@ -137,7 +137,9 @@
   localparam int NEW_DEPTH = 4;
   localparam int HOLD_DEPTH = 4;
   localparam int HOLD_WAITING_MAX = 2;
-  localparam int CLOSE_DEPTH = 16;
+  // Every queued close holds its request's root-port place, and requests hold at most 15, so
+  // 15 entries always leave one free for a push.
+  localparam int CLOSE_DEPTH = 15;
   localparam int CLOSE_W = $clog2(CLOSE_DEPTH);
   localparam int AGE_W = CLOSE_DEPTH * (CLOSE_DEPTH - 1) / 2;
   localparam int RP_DEPTH = 16;
@@ -621,7 +623,7 @@
   assign close_kind = ring_mark ? CLOSE_MARK : ring_quota ? CLOSE_QUOTA : CLOSE_RING_FULL;
   assign done_entry = flight_q[3].entry;
 
-  // The places bound the closes to 16, so a free entry is always found.
+  // The places bound the closes to 15, so a free entry is always found.
   always_comb begin
     push_entry = '0;
     for (int entry = CLOSE_DEPTH - 1; entry >= 0; entry--)
