# =============================================================================
# merge_stronger_retired.patch    deliberate test bug, stronger finger of a merged pair retired
# =============================================================================
# Of a merged pair the finger with the higher stored energy is retired.
# Applied to the release 1.3 RTL with patch -p1 -d build/noia_rake_eco.
--- a/rtl/rake_allocator.sv
+++ b/rtl/rake_allocator.sv
@@ -221,7 +221,7 @@
     logic        near;
 
     // never stronger than itself
-    assign stronger[j] = (energy[j] > select_energy) ||
+    assign stronger[j] = (energy[j] < select_energy) ||
                          ((energy[j] == select_energy) && (INDEX_WIDTH'(j) < monitor_index));
 
     // A delay within 1 of the sampled one shares its bits 13:1, or else
