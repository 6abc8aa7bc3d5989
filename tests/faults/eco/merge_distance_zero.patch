# =============================================================================
# merge_distance_zero.patch    deliberate test bug, merge distance of 0 instead of 1
# =============================================================================
# Only equal tracked delays merge, not delays one half-chip apart. Applied to
# the release 1.3 RTL with patch -p1 -d build/noia_rake_eco.
--- a/rtl/rake_allocator.sv
+++ b/rtl/rake_allocator.sv
@@ -227,7 +227,7 @@
     // A delay within 1 of the sampled one shares its bits 13:1, or else
     // equals its neighbour across the boundary of that pair.
     assign delay = delay_all[j*14 +: 14];
-    assign near  = (delay[13:1] == monitor_delay[13:1]) || (delay == monitor_neighbour);
+    assign near  = (delay == monitor_delay);
 
     assign merge_found[j] = (state_all[j*2 +: 2] != FINGER_IDLE) &&
                             (antenna_all[j] == monitor_antenna) &&
