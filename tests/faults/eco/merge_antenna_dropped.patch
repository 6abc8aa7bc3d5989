# =============================================================================
# merge_antenna_dropped.patch    deliberate test bug, merge rule ignores the antenna
# =============================================================================
# Fingers of different antennas at one delay are taken as merged. Applied to
# the release 1.3 RTL with patch -p1 -d build/noia_rake_eco.
--- a/rtl/rake_allocator.sv
+++ b/rtl/rake_allocator.sv
@@ -230,7 +230,6 @@
     assign near  = (delay[13:1] == monitor_delay[13:1]) || (delay == monitor_neighbour);
 
     assign merge_found[j] = (state_all[j*2 +: 2] != FINGER_IDLE) &&
-                            (antenna_all[j] == monitor_antenna) &&
                             near &&
                             monitor_stronger[j];
   end
