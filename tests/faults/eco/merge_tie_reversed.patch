# =============================================================================
# merge_tie_reversed.patch    deliberate test bug, tie-break of the merge rule reversed
# =============================================================================
# On a tie in stored energy the lower index is retired instead of the higher.
# Applied to the release 1.3 RTL with patch -p1 -d build/noia_rake_eco.
--- a/rtl/rake_allocator.sv
+++ b/rtl/rake_allocator.sv
@@ -222,7 +222,7 @@
 
     // never stronger than itself
     assign stronger[j] = (energy[j] > select_energy) ||
-                         ((energy[j] == select_energy) && (INDEX_WIDTH'(j) < monitor_index));
+                         ((energy[j] == select_energy) && (INDEX_WIDTH'(j) > monitor_index));
 
     // A delay within 1 of the sampled one shares its bits 13:1, or else
     // equals its neighbour across the boundary of that pair.
