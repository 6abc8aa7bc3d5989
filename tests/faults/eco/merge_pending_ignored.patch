# =============================================================================
# merge_pending_ignored.patch    deliberate test bug, a PENDING finger never merges another
# =============================================================================
# Only an ACTIVE finger counts as the stronger finger of a merged pair, so a
# finger beside a stronger PENDING finger is kept. Applied to the release 1.3
# RTL with patch -p1 -d build/noia_rake_eco.
--- a/rtl/rake_allocator.sv
+++ b/rtl/rake_allocator.sv
@@ -229,7 +229,7 @@
     assign delay = delay_all[j*14 +: 14];
     assign near  = (delay[13:1] == monitor_delay[13:1]) || (delay == monitor_neighbour);
 
-    assign merge_found[j] = (state_all[j*2 +: 2] != FINGER_IDLE) &&
+    assign merge_found[j] = (state_all[j*2 +: 2] == FINGER_ACTIVE) &&
                             (antenna_all[j] == monitor_antenna) &&
                             near &&
                             monitor_stronger[j];
