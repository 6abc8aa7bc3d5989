# ============================================================================
# merge_retire.patch    Merged-path retirement, release 1.3
# ============================================================================
# Unified diff against the release 1.2 RTL in rtl/, applied with patch -p1 to
# a copy that holds rtl/. It adds CTRL.MERGE_RETIRE, the merged test of the
# window monitor and ALLOC_EVENTS.RETIRED_MERGED (NOIA-RAKE design
# specification, section 3.10). With the bit at 0 the block behaves as
# release 1.2.

diff -ruN a/rtl/noia_rake.sv b/rtl/noia_rake.sv
--- a/rtl/noia_rake.sv
+++ b/rtl/noia_rake.sv
@@ -78,6 +78,7 @@
 
   // configuration
   logic                      run;
+  logic                      merge_retire;
   logic [13:0]               combine_delay;
   logic [23:0]               code_walsh;
   logic [3:0]                code_enable;
@@ -102,6 +103,7 @@
   logic                      unknown_tag;
   logic                      replaced;
   logic                      retired_window;
+  logic                      retired_merged;
 
   // finger status and dumps
   logic [NUM_FINGERS*2-1:0]  finger_state;
@@ -202,6 +204,7 @@
     .run            (run),
     .clear_all      (adc_break),
     .combine_delay  (combine_delay),
+    .merge_retire   (merge_retire),
     .srch_valid     (srch_valid),
     .srch_ready     (srch_ready),
     .srch_data      (srch_data),
@@ -219,7 +222,8 @@
     .duplicate      (duplicate),
     .unknown_tag    (unknown_tag),
     .replaced       (replaced),
-    .retired_window (retired_window)
+    .retired_window (retired_window),
+    .retired_merged (retired_merged)
   );
 
   // --------------------------------------------------------------------------
@@ -381,6 +385,7 @@
     .acknowledge         (acknowledge),
     .read_data           (read_data),
     .run                 (run),
+    .merge_retire        (merge_retire),
     .combine_delay       (combine_delay),
     .code_walsh          (code_walsh),
     .code_enable         (code_enable),
@@ -402,6 +407,7 @@
     .unknown_tag         (unknown_tag),
     .replaced            (replaced),
     .retired_window      (retired_window),
+    .retired_merged      (retired_merged),
     .finger_state        (finger_state),
     .finger_locked       (finger_locked),
     .finger_antenna      (finger_antenna),
diff -ruN a/rtl/rake_allocator.sv b/rtl/rake_allocator.sv
--- a/rtl/rake_allocator.sv
+++ b/rtl/rake_allocator.sv
@@ -12,6 +12,7 @@
   input  logic                      run,
   input  logic                      clear_all,
   input  logic [13:0]               combine_delay,
+  input  logic                      merge_retire,
 
   // searcher reports
   input  logic                      srch_valid,
@@ -37,7 +38,8 @@
   output logic                      duplicate,
   output logic                      unknown_tag,
   output logic                      replaced,
-  output logic                      retired_window
+  output logic                      retired_window,
+  output logic                      retired_merged
 );
 
   localparam int INDEX_WIDTH = $clog2(NUM_FINGERS);
@@ -128,7 +130,20 @@
   logic [NUM_FINGERS-1:0]   outside;
   logic [INDEX_WIDTH:0]     judged;
   logic                     round_done;
-  logic [INDEX_WIDTH-1:0]   outside_index;
+
+  // merged-path test
+  logic [11:0]              select_energy;
+  logic [NUM_FINGERS-1:0]   stronger;
+  logic                     monitor_antenna;
+  logic [NUM_FINGERS-1:0]   monitor_stronger;
+  logic [13:0]              monitor_neighbour;
+  logic [NUM_FINGERS-1:0]   merge_found;
+  logic                     monitor_merged;
+  logic                     judge_merged;
+  logic [NUM_FINGERS-1:0]   merged;
+  logic [NUM_FINGERS-1:0]   marked;
+  logic [INDEX_WIDTH-1:0]   retire_index;
+  logic                     retire_outside;
 
   logic                     accept;
   logic                     halt;
@@ -171,9 +186,12 @@
       monitor_picked        <= '0;
       monitor_picked_busy   <= 1'b0;
       monitor_delay         <= 14'd0;
+      monitor_antenna       <= 1'b0;
+      monitor_stronger      <= '0;
       monitor_measured      <= '0;
       monitor_measured_busy <= 1'b0;
       monitor_distance      <= 14'd0;
+      monitor_merged        <= 1'b0;
     end else begin
       monitor_index <= (monitor_index == LAST_INDEX) ? '0 : monitor_index + 1'b1;
 
@@ -181,17 +199,46 @@
       monitor_picked      <= monitor_index;
       monitor_picked_busy <= (state_all[monitor_index*2 +: 2] != FINGER_IDLE);
       monitor_delay       <= delay_all[monitor_index*14 +: 14];
+      monitor_antenna     <= antenna_all[monitor_index];
+      monitor_stronger    <= stronger;
 
       // measure
       monitor_measured      <= monitor_picked;
       monitor_measured_busy <= monitor_picked_busy;
       monitor_distance      <= window_delay - monitor_delay;
+      monitor_merged        <= merge_retire && (merge_found != '0);
     end
   end
 
+  // Merged-path comparisons. Stored energies change only with an assignment,
+  // and the settle time voids every judgement whose samples span one, so
+  // the energies are compared in the select stage already.
+  assign select_energy     = energy_all[monitor_index];
+  assign monitor_neighbour = monitor_delay[0] ? (monitor_delay + 14'd1) : (monitor_delay - 14'd1);
+
+  for (genvar j = 0; j < NUM_FINGERS; j++) begin : g_merge
+    logic [13:0] delay;
+    logic        near;
+
+    // never stronger than itself
+    assign stronger[j] = (energy[j] > select_energy) ||
+                         ((energy[j] == select_energy) && (INDEX_WIDTH'(j) < monitor_index));
+
+    // A delay within 1 of the sampled one shares its bits 13:1, or else
+    // equals its neighbour across the boundary of that pair.
+    assign delay = delay_all[j*14 +: 14];
+    assign near  = (delay[13:1] == monitor_delay[13:1]) || (delay == monitor_neighbour);
+
+    assign merge_found[j] = (state_all[j*2 +: 2] != FINGER_IDLE) &&
+                            (antenna_all[j] == monitor_antenna) &&
+                            near &&
+                            monitor_stronger[j];
+  end
+
   // judge, on samples taken after the last action only
   assign judge_valid   = (settle <= 3'd1);
   assign judge_outside = monitor_measured_busy && ((monitor_distance < WINDOW_LOW) || (monitor_distance > WINDOW_HIGH));
+  assign judge_merged  = monitor_measured_busy && monitor_merged;
   assign round_done    = (judged == (INDEX_WIDTH+1)'(NUM_FINGERS));
 
   // Every action voids the findings. Reports wait for a full round of
@@ -211,11 +258,26 @@
     end
   end
 
+  // merged marks, voided like the window marks
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      merged <= '0;
+    end else if (action) begin
+      merged <= '0;
+    end else if (judge_valid) begin
+      merged[monitor_measured] <= judge_merged;
+    end
+  end
+
+  assign marked = outside | merged;
+
   always_comb begin
-    outside_index = '0;
+    retire_index   = '0;
+    retire_outside = 1'b0;
     for (int f = NUM_FINGERS - 1; f >= 0; f--) begin
-      if (outside[f]) begin
-        outside_index = INDEX_WIDTH'(f);
+      if (marked[f]) begin
+        retire_index   = INDEX_WIDTH'(f);
+        retire_outside = outside[f];
       end
     end
   end
@@ -341,7 +403,7 @@
   // --------------------------------------------------------------------------
   // Neither term looks at the searcher port: while srch_ready is high no
   // finding is pending, and a halt retires every finger in any case.
-  assign window_retire = (state == STATE_IDLE) && !halt && round_done && (outside != '0);
+  assign window_retire = (state == STATE_IDLE) && !halt && round_done && (marked != '0);
   assign action        = (state == STATE_DECIDE) || ((state == STATE_IDLE) && halt) || window_retire;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -357,6 +419,7 @@
       unknown_tag    <= 1'b0;
       replaced       <= 1'b0;
       retired_window <= 1'b0;
+      retired_merged <= 1'b0;
     end else begin
       assign_valid   <= '0;
       retire         <= '0;
@@ -366,6 +429,7 @@
       unknown_tag    <= 1'b0;
       replaced       <= 1'b0;
       retired_window <= 1'b0;
+      retired_merged <= 1'b0;
 
       if (action) begin
         settle <= SETTLE_CYCLES;
@@ -382,8 +446,10 @@
           if (halt) begin
             retire <= '1;
           end else if (window_retire) begin
-            retire[outside_index] <= 1'b1;
-            retired_window        <= 1'b1;
+            // a finger both outside and merged counts as outside
+            retire[retire_index] <= 1'b1;
+            retired_window       <= retire_outside;
+            retired_merged       <= !retire_outside;
           end
         end
 
@@ -424,9 +490,10 @@
       endcase
 
       // Ready only in an idle allocator of a running core, after a full
-      // round of judgements that found every finger inside the window
+      // round of judgements that found every finger inside the window and
+      // none merged
       srch_ready <= !halt && (state == STATE_IDLE) && !accept && !action &&
-                    round_done && (outside == '0) && !(judge_valid && judge_outside);
+                    round_done && (marked == '0) && !(judge_valid && (judge_outside || judge_merged));
     end
   end
 
@@ -460,4 +527,19 @@
     srch_ready |-> (state == STATE_IDLE)
   );
 
+  a_one_retirement_event : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    !(retired_window && retired_merged)
+  );
+
+  a_monitor_retires_one : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    (retired_window || retired_merged) |-> $onehot(retire)
+  );
+
+  a_merged_needs_mark : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    retired_merged |-> ($past(merged) != '0)
+  );
+
 endmodule
diff -ruN a/rtl/rake_register_file.sv b/rtl/rake_register_file.sv
--- a/rtl/rake_register_file.sv
+++ b/rtl/rake_register_file.sv
@@ -21,6 +21,7 @@
 
   // configuration
   output logic                      run,
+  output logic                      merge_retire,
   output logic [13:0]               combine_delay,
   output logic [23:0]               code_walsh,
   output logic [3:0]                code_enable,
@@ -44,6 +45,7 @@
   input  logic                      unknown_tag,
   input  logic                      replaced,
   input  logic                      retired_window,
+  input  logic                      retired_merged,
   input  logic [NUM_FINGERS*2-1:0]  finger_state,
   input  logic [NUM_FINGERS-1:0]    finger_locked,
   input  logic [NUM_FINGERS-1:0]    finger_antenna,
@@ -72,6 +74,7 @@
   logic [7:0]  unknown_tag_count;
   logic [7:0]  replaced_count;
   logic [7:0]  retired_window_count;
+  logic [7:0]  retired_merged_count;
 
   logic [9:0]  finger_word;
   logic [31:0] finger_status [NUM_FINGERS];
@@ -137,6 +140,7 @@
   always_ff @(posedge config_clk or negedge rst_n) begin
     if (!rst_n) begin
       run                 <= 1'b0;
+      merge_retire        <= 1'b0;
       combine_delay       <= COMBINE_DELAY_RESET;
       code_select         <= CODE_SELECT_RESET;
       code_enable         <= CODE_ENABLE_RESET;
@@ -151,7 +155,8 @@
     end else if (config_write) begin
       case (request_address)
         REG_CTRL: begin
-          run <= request_wdata[0];
+          run          <= request_wdata[0];
+          merge_retire <= request_wdata[2];
         end
         REG_COMBINE_DELAY: begin
           combine_delay <= request_wdata[13:0];
@@ -240,6 +245,7 @@
       unknown_tag_count    <= 8'd0;
       replaced_count       <= 8'd0;
       retired_window_count <= 8'd0;
+      retired_merged_count <= 8'd0;
     end else begin
       overflow_count       <= count_next(overflow_count,       clear_counts, overflow_event);
       drop_count           <= count_next(drop_count,           clear_counts, drop_event);
@@ -249,6 +255,7 @@
       unknown_tag_count    <= count_next(unknown_tag_count,    clear_counts, unknown_tag);
       replaced_count       <= count_next(replaced_count,       clear_counts, replaced);
       retired_window_count <= count_next(retired_window_count, clear_counts, retired_window);
+      retired_merged_count <= count_next(retired_merged_count, clear_counts, retired_merged);
     end
   end
 
@@ -270,7 +277,7 @@
     read_value = 32'd0;
     case (request_address)
       REG_ID:                  read_value = ID_VALUE;
-      REG_CTRL:                read_value = {31'd0, run};
+      REG_CTRL:                read_value = {29'd0, merge_retire, 1'b0, run};
       REG_STATUS:              read_value = {29'd0, status};
       REG_COMBINE_DELAY:       read_value = {18'd0, combine_delay};
       REG_CODE_SELECT:         read_value = code_select;
@@ -285,7 +292,7 @@
       REG_FIFO_OVERFLOW_COUNT: read_value = {24'd0, overflow_count};
       REG_SYMBOL_DROP_COUNT:   read_value = {24'd0, drop_count};
       REG_ALLOC_COUNTS:        read_value = {unknown_tag_count, duplicate_count, refused_busy_count, refused_window_count};
-      REG_ALLOC_EVENTS:        read_value = {16'd0, retired_window_count, replaced_count};
+      REG_ALLOC_EVENTS:        read_value = {8'd0, retired_merged_count, retired_window_count, replaced_count};
       default: begin
         if (finger_word < 10'(NUM_FINGERS)) begin
           read_value = finger_status[finger_word[$clog2(NUM_FINGERS)-1:0]];
