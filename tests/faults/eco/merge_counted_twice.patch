# =============================================================================
# merge_counted_twice.patch    deliberate test bug, window and merge retirement counted twice
# =============================================================================
# A finger that is outside the window and merged counts in RETIRED_WINDOW and
# in RETIRED_MERGED. Applied to the release 1.3 RTL with patch -p1 -d
# build/noia_rake_eco.
--- a/rtl/rake_allocator.sv
+++ b/rtl/rake_allocator.sv
@@ -449,7 +449,7 @@
             // a finger both outside and merged counts as outside
             retire[retire_index] <= 1'b1;
             retired_window       <= retire_outside;
-            retired_merged       <= !retire_outside;
+            retired_merged       <= merged[retire_index];
           end
         end
 
