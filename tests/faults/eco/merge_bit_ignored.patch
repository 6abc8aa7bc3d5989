# =============================================================================
# merge_bit_ignored.patch    deliberate test bug, merge rule on with MERGE_RETIRE at 0
# =============================================================================
# The monitor retires merged fingers with CTRL.MERGE_RETIRE at 0 as well.
# Applied to the release 1.3 RTL with patch -p1 -d build/noia_rake_eco.
--- a/rtl/rake_allocator.sv
+++ b/rtl/rake_allocator.sv
@@ -206,7 +206,7 @@
       monitor_measured      <= monitor_picked;
       monitor_measured_busy <= monitor_picked_busy;
       monitor_distance      <= window_delay - monitor_delay;
-      monitor_merged        <= merge_retire && (merge_found != '0);
+      monitor_merged        <= (merge_found != '0);
     end
   end
 
