# =============================================================================
# merge_wrap_missed.patch    deliberate test bug, merge distance without the delay wrap
# =============================================================================
# Delays 16383 and 0 are not taken as one half-chip apart, so a pair across
# the wrap is missed. Applied to the release 1.3 RTL with patch -p1 -d
# build/noia_rake_eco.
--- a/rtl/rake_allocator.sv
+++ b/rtl/rake_allocator.sv
@@ -214,7 +214,8 @@
   // and the settle time voids every judgement whose samples span one, so
   // the energies are compared in the select stage already.
   assign select_energy     = energy_all[monitor_index];
-  assign monitor_neighbour = monitor_delay[0] ? (monitor_delay + 14'd1) : (monitor_delay - 14'd1);
+  assign monitor_neighbour = monitor_delay[0] ? ((monitor_delay == 14'h3FFF) ? monitor_delay : monitor_delay + 14'd1)
+                                              : ((monitor_delay == 14'h0000) ? monitor_delay : monitor_delay - 14'd1);
 
   for (genvar j = 0; j < NUM_FINGERS; j++) begin : g_merge
     logic [13:0] delay;
