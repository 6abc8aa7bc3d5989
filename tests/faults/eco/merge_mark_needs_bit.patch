# =============================================================================
# merge_mark_needs_bit.patch    deliberate test bug, a merged mark dropped when MERGE_RETIRE is cleared
# =============================================================================
# Clearing CTRL.MERGE_RETIRE while a merged finger waits for its retirement
# cancels the retirement. Applied to the release 1.3 RTL with patch -p1 -d
# build/noia_rake_eco.
--- a/rtl/rake_allocator.sv
+++ b/rtl/rake_allocator.sv
@@ -269,7 +269,7 @@
     end
   end
 
-  assign marked = outside | merged;
+  assign marked = outside | (merged & {NUM_FINGERS{merge_retire}});
 
   always_comb begin
     retire_index   = '0;
