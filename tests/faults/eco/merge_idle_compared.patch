# =============================================================================
# merge_idle_compared.patch    deliberate test bug, idle fingers take part in the merge rule
# =============================================================================
# An idle finger's last delay and energy still merge a finger beside it.
# Applied to the release 1.3 RTL with patch -p1 -d build/noia_rake_eco.
--- a/rtl/rake_allocator.sv
+++ b/rtl/rake_allocator.sv
@@ -229,8 +229,7 @@
     assign delay = delay_all[j*14 +: 14];
     assign near  = (delay[13:1] == monitor_delay[13:1]) || (delay == monitor_neighbour);
 
-    assign merge_found[j] = (state_all[j*2 +: 2] != FINGER_IDLE) &&
-                            (antenna_all[j] == monitor_antenna) &&
+    assign merge_found[j] = (antenna_all[j] == monitor_antenna) &&
                             near &&
                             monitor_stronger[j];
   end
