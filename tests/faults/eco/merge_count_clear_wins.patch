# =============================================================================
# merge_count_clear_wins.patch    deliberate test bug, a clear drops a merged count in its cycle
# =============================================================================
# A merged retirement in the cycle of a CTRL.CLEAR_COUNTS clear is lost, so
# RETIRED_MERGED reads 0 instead of 1. Applied to the release 1.3 RTL with
# patch -p1 -d build/noia_rake_eco.
--- a/rtl/rake_register_file.sv
+++ b/rtl/rake_register_file.sv
@@ -255,7 +255,7 @@
       unknown_tag_count    <= count_next(unknown_tag_count,    clear_counts, unknown_tag);
       replaced_count       <= count_next(replaced_count,       clear_counts, replaced);
       retired_window_count <= count_next(retired_window_count, clear_counts, retired_window);
-      retired_merged_count <= count_next(retired_merged_count, clear_counts, retired_merged);
+      retired_merged_count <= count_next(retired_merged_count, clear_counts, retired_merged && !clear_counts);
     end
   end
 
