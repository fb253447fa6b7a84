Unit benches of the final drop: the register and event units gained the evt_mask port with EVT_MASK.
Applies after final_tb.patch.

diff -ruN a/tb/unit/tb_csr.sv b/tb/unit/tb_csr.sv
--- a/tb/unit/tb_csr.sv	2026-12-26 02:09:49.964911355 +0000
+++ b/tb/unit/tb_csr.sv	2026-12-26 02:09:52.902721727 +0000
@@ -88,7 +88,8 @@
     .rearm_valid     (rearm_valid),
     .rearm_all       (rearm_all),
     .rearm_cause     (rearm_cause),
-    .rearm_guest     (rearm_guest)
+    .rearm_guest     (rearm_guest),
+    .evt_mask        ()
   );
 
   task automatic fail(input string what);
diff -ruN a/tb/unit/tb_event.sv b/tb/unit/tb_event.sv
--- a/tb/unit/tb_event.sv	2026-12-26 02:09:49.965023634 +0000
+++ b/tb/unit/tb_event.sv	2026-12-26 02:09:52.902985120 +0000
@@ -66,6 +66,7 @@
     .rearm_all       (rearm_all),
     .rearm_cause     (rearm_cause),
     .rearm_guest     (rearm_guest),
+    .evt_mask        ('0),
     .evt_dropped_inc (evt_dropped_inc),
     .evt_valid       (evt_valid),
     .evt_data        (evt_data),
