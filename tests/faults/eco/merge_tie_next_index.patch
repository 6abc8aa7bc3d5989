# =============================================================================
# merge_tie_next_index.patch    deliberate test bug, a tie goes only to the next lower index
# =============================================================================
# On a tie in stored energy only the finger of the next lower index is
# stronger, so a finger tied with a finger two or more indices below it is
# kept. Applied to the release 1.3 RTL with patch -p1 -d build/noia_rake_eco.
--- a/rtl/rake_allocator.sv
+++ b/rtl/rake_allocator.sv
@@ -222,7 +222,7 @@
 
     // never stronger than itself
     assign stronger[j] = (energy[j] > select_energy) ||
-                         ((energy[j] == select_energy) && (INDEX_WIDTH'(j) < monitor_index));
+                         ((energy[j] == select_energy) && (INDEX_WIDTH'(j) + 1'b1 == monitor_index));
 
     // A delay within 1 of the sampled one shares its bits 13:1, or else
     // equals its neighbour across the boundary of that pair.
