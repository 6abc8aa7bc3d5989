# =============================================================================
# merge_ready_not_held.patch    deliberate test bug, srch_ready not held for a merged finger
# =============================================================================
# srch_ready is not held low for a merged finger that waits for its
# retirement, so a report can be taken in the cycle in which the monitor
# retires that finger. Applied to the release 1.3 RTL with patch -p1 -d
# build/noia_rake_eco.
--- a/rtl/rake_allocator.sv
+++ b/rtl/rake_allocator.sv
@@ -493,7 +493,7 @@
       // round of judgements that found every finger inside the window and
       // none merged
       srch_ready <= !halt && (state == STATE_IDLE) && !accept && !action &&
-                    round_done && (marked == '0) && !(judge_valid && (judge_outside || judge_merged));
+                    round_done && (outside == '0) && !(judge_valid && judge_outside);
     end
   end
 
