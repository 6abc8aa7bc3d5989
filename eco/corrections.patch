# ============================================================================
# corrections.patch    Corrections of release 1.3.2 and noia_rake8 2.2
# ============================================================================
# Unified diff against the release 1.2 RTL in rtl/ with release 1.3's
# merged-path retirement applied (eco/merge_retire.patch), applied after it
# with patch -p1 to a copy that holds rtl/.
# - rake_combiner: a due symbol without room in the output FIFO waits up to
#   63 cycles for room before it is dropped (specification, section 3.9).
# - rake_sample_fifo: the write side's reset holds the read side's pops and
#   read pointer through a reset synchronizer of its own, so that no pop acts
#   on a pointer that the reset changed (specification, section 3.2).
# - rake_symbol_engine: the service bound follows NUM_FINGERS (9 x
#   NUM_FINGERS + 14 cycles).
# - Every assertion that guards functional behaviour is off while test_mode
#   is 1 (engine, fingers, combiner, FIFO, deskew SRAM wrapper, allocator,
#   register file and AHB slave).

diff -ruN a/rtl/noia_rake.sv b/rtl/noia_rake.sv
--- a/rtl/noia_rake.sv	2026-12-23 16:52:36.908475590 +0000
+++ b/rtl/noia_rake.sv	2026-12-23 16:53:13.717042826 +0000
@@ -174,6 +174,7 @@
     .adc_sample     (adc_sample),
     .clk            (core_clk),
     .rst_n          (core_rst_n),
+    .test_mode      (test_mode),
     .flush          (adc_break),
     .pop            (pop),
     .sample_valid   (sample_valid),
@@ -201,6 +202,7 @@
   ) u_allocator (
     .clk            (core_clk),
     .rst_n          (core_rst_n),
+    .test_mode      (test_mode),
     .run            (run),
     .clear_all      (adc_break),
     .combine_delay  (combine_delay),
@@ -236,6 +238,7 @@
       .clk                 (core_clk),
       .rst_n               (core_rst_n),
       .scan_en             (scan_en),
+      .test_mode           (test_mode),
       .sample_valid        (sample_valid),
       .sample              (sample),
       .next_timeline       (next_timeline),
@@ -275,6 +278,7 @@
     .clk             (core_clk),
     .rst_n           (core_rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .slot_phase      (slot_phase),
     .clear_all       (adc_break),
     .alpha           (alpha),
@@ -306,6 +310,7 @@
       .clk         (core_clk),
       .rst_n       (core_rst_n),
       .scan_en     (scan_en),
+      .test_mode   (test_mode),
       .write       (ram_write[f]),
       .read        (ram_read),
       .addr        (ram_addr),
@@ -324,6 +329,7 @@
     .clk             (core_clk),
     .rst_n           (core_rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .slot_phase      (slot_phase),
     .clear_all       (adc_break),
     .timeline        (timeline),
@@ -353,6 +359,7 @@
   ) u_ahb_slave (
     .hclk              (ahb_clk),
     .hresetn           (ahb_rst_n),
+    .test_mode         (test_mode),
     .ahb_hsel          (ahb_hsel),
     .ahb_haddr         (ahb_haddr),
     .ahb_htrans_active (ahb_htrans[1]),
@@ -378,6 +385,7 @@
     .clk                 (core_clk),
     .rst_n               (core_rst_n),
     .scan_en             (scan_en),
+    .test_mode           (test_mode),
     .request             (request),
     .request_address     (request_address),
     .request_write       (request_write),
diff -ruN a/rtl/rake_ahb_slave.sv b/rtl/rake_ahb_slave.sv
--- a/rtl/rake_ahb_slave.sv	2026-12-23 16:52:36.903311433 +0000
+++ b/rtl/rake_ahb_slave.sv	2026-12-23 16:53:13.716740429 +0000
@@ -9,6 +9,7 @@
 ) (
   input  logic        hclk,
   input  logic        hresetn,
+  input  logic        test_mode,
 
   // AHB-Lite
   input  logic        ahb_hsel,
@@ -167,12 +168,12 @@
   // Assertions
   // --------------------------------------------------------------------------
   a_error_two_cycles : assert property (
-    @(posedge hclk) disable iff (!hresetn)
+    @(posedge hclk) disable iff (!hresetn || test_mode)
     (ahb_hresp && !ahb_hreadyout) |=> (ahb_hresp && ahb_hreadyout)
   );
 
   a_request_held : assert property (
-    @(posedge hclk) disable iff (!hresetn)
+    @(posedge hclk) disable iff (!hresetn || test_mode)
     (request && !acknowledge_seen && !core_reset_seen) |=> request
   );
 
diff -ruN a/rtl/rake_allocator.sv b/rtl/rake_allocator.sv
--- a/rtl/rake_allocator.sv	2026-12-23 16:52:36.908761236 +0000
+++ b/rtl/rake_allocator.sv	2026-12-23 16:53:13.716396133 +0000
@@ -9,6 +9,7 @@
 ) (
   input  logic                      clk,
   input  logic                      rst_n,
+  input  logic                      test_mode,
   input  logic                      run,
   input  logic                      clear_all,
   input  logic [13:0]               combine_delay,
@@ -518,27 +519,27 @@
   // Assertions
   // --------------------------------------------------------------------------
   a_one_assignment : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || test_mode)
     $onehot0(assign_valid)
   );
 
   a_ready_when_idle : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || test_mode)
     srch_ready |-> (state == STATE_IDLE)
   );
 
   a_one_retirement_event : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || test_mode)
     !(retired_window && retired_merged)
   );
 
   a_monitor_retires_one : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || test_mode)
     (retired_window || retired_merged) |-> $onehot(retire)
   );
 
   a_merged_needs_mark : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || test_mode)
     retired_merged |-> ($past(merged) != '0)
   );
 
diff -ruN a/rtl/rake_combiner.sv b/rtl/rake_combiner.sv
--- a/rtl/rake_combiner.sv	2026-12-23 16:52:36.904119399 +0000
+++ b/rtl/rake_combiner.sv	2026-12-23 16:52:42.537777250 +0000
@@ -8,6 +8,7 @@
   input  logic                      clk,
   input  logic                      rst_n,
   input  logic                      scan_en,
+  input  logic                      test_mode,
   input  logic                      slot_phase,
   input  logic                      clear_all,
   input  logic [13:0]               timeline,
@@ -36,6 +37,10 @@
   localparam int READ_SPACING = NUM_FINGERS + (NUM_FINGERS % 2);
   localparam int ACC_WIDTH    = 24;
   localparam int FIFO_DEPTH   = 8;
+  // Cycles that a due symbol waits for room in the output FIFO before it is
+  // dropped: the words of the oldest symbol in the FIFO may still be in
+  // production when a stall ends, up to 45 cycles after it fell due.
+  localparam int ROOM_WAIT    = 63;
 
   // --------------------------------------------------------------------------
   // Arithmetic functions
@@ -113,6 +118,8 @@
   logic [3:0]             reserved;
   logic [4:0]             reserved_after;
   logic                   room;
+  logic [5:0]             room_wait;
+  logic                   wait_over;
   logic                   start;
   logic                   accept;
   logic                   finish;
@@ -140,6 +147,7 @@
   assign room           = reserved_after <= 5'(FIFO_DEPTH);
   assign start          = due && !busy;
   assign accept         = start && room && (code_enable != '0);
+  assign wait_over      = room_wait == 6'(ROOM_WAIT);
 
   always_comb begin
     read_code = 2'd3;
@@ -152,7 +160,9 @@
 
   assign read_last  = (codes_left & (codes_left - 4'd1)) == '0;
   assign issue_read = busy && (read_gap == '0) && !slot_phase;
-  assign finish     = (start && !accept) || (issue_read && read_last);
+  // A due symbol without room waits for it; one that finds none within
+  // ROOM_WAIT cycles is dropped whole. With no code enabled it is skipped.
+  assign finish     = (start && room && !accept) || (start && !room && wait_over) || (issue_read && read_last);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -166,6 +176,7 @@
       clear_pending <= 1'b0;
       clear_symbol  <= '0;
       drop_event    <= 1'b0;
+      room_wait     <= '0;
     end else begin
       if (first_sample && sample_valid) begin
         symbol       <= start_offset[13:7];
@@ -178,7 +189,13 @@
       if (finish) begin
         clear_symbol <= symbol;
       end
-      drop_event <= start && !room;
+      drop_event <= start && !room && wait_over;
+
+      if (start && !room && !wait_over) begin
+        room_wait <= room_wait + 6'd1;
+      end else begin
+        room_wait <= '0;
+      end
 
       if (accept) begin
         busy        <= 1'b1;
@@ -411,19 +428,19 @@
   // --------------------------------------------------------------------------
   // Checks
   // --------------------------------------------------------------------------
-  assert property (@(posedge clk) disable iff (!rst_n) ram_read |-> slot_phase)
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode) ram_read |-> slot_phase)
     else $error("deskew read outside its slot");
 
-  assert property (@(posedge clk) disable iff (!rst_n) push |-> (fill != 4'(FIFO_DEPTH)) || pop)
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode) push |-> (fill != 4'(FIFO_DEPTH)) || pop)
     else $error("output FIFO overflow");
 
-  assert property (@(posedge clk) disable iff (!rst_n) (|ram_rdata_valid) |-> (&ram_rdata_valid) && walking && (walk_index == '0))
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode) (|ram_rdata_valid) |-> (&ram_rdata_valid) && walking && (walk_index == '0))
     else $error("read data returned outside the walk start");
 
-  assert property (@(posedge clk) disable iff (!rst_n) (walking && (walk_index == '0)) |-> (&ram_rdata_valid))
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode) (walking && (walk_index == '0)) |-> (&ram_rdata_valid))
     else $error("read data missing at the walk start");
 
-  assert property (@(posedge clk) disable iff (!rst_n) read_valid_c |-> !walking || (walk_index == WALK_WIDTH'(NUM_FINGERS - 1)))
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode) read_valid_c |-> !walking || (walk_index == WALK_WIDTH'(NUM_FINGERS - 1)))
     else $error("read bus walk overrun");
 
 endmodule
diff -ruN a/rtl/rake_deskew_ram.sv b/rtl/rake_deskew_ram.sv
--- a/rtl/rake_deskew_ram.sv	2026-12-23 16:52:36.904301530 +0000
+++ b/rtl/rake_deskew_ram.sv	2026-12-23 16:53:13.716013866 +0000
@@ -9,6 +9,7 @@
   input  logic        rst_n,
   /* verilator lint_on SYNCASYNCNET */
   input  logic        scan_en,
+  input  logic        test_mode,
   input  logic        write,
   input  logic        read,
   input  logic [8:0]  addr,
@@ -102,7 +103,7 @@
   // --------------------------------------------------------------------------
   // Checks
   // --------------------------------------------------------------------------
-  assert property (@(posedge clk) disable iff (!rst_n) !(write && read))
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(write && read))
     else $error("deskew write and read requested together");
 
 endmodule
diff -ruN a/rtl/rake_finger.sv b/rtl/rake_finger.sv
--- a/rtl/rake_finger.sv	2026-12-23 16:52:36.904392761 +0000
+++ b/rtl/rake_finger.sv	2026-12-23 16:53:13.715222261 +0000
@@ -10,6 +10,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
 
   // sample broadcast
   input  logic        sample_valid,
@@ -569,7 +570,7 @@
   // filter one cycle late changes the frequency after edge 3 and fails here
   // whatever the strobe phase. An assign inside the window restarts the loop.
   carrier_loop_bound : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || test_mode)
     x_valid
     && ($past(dump_load, 4) || $past(dump_load, 5) || $past(dump_load, 6))
     && !$past(assign_command, 1) && !$past(assign_command, 2) && !$past(assign_command, 3)
@@ -582,7 +583,7 @@
   // derotated by edge 6. The samples stop during an ADC break, so the check
   // is made only when one has arrived.
   carrier_loop_sample : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || test_mode)
     $past(dump_load, 6)
     && ($past(sample_valid, 3) || $past(sample_valid, 2) || $past(sample_valid, 1))
     && $past(state == FINGER_ACTIVE, 3)
diff -ruN a/rtl/rake_register_file.sv b/rtl/rake_register_file.sv
--- a/rtl/rake_register_file.sv	2026-12-23 16:52:36.909243230 +0000
+++ b/rtl/rake_register_file.sv	2026-12-23 16:53:13.715617232 +0000
@@ -10,6 +10,7 @@
   input  logic                      clk,
   input  logic                      rst_n,
   input  logic                      scan_en,
+  input  logic                      test_mode,
 
   // bridge from hclk
   input  logic                      request,
@@ -312,7 +313,7 @@
   // Assertions
   // --------------------------------------------------------------------------
   a_acknowledge_follows : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || test_mode)
     access |=> acknowledge
   );
 
diff -ruN a/rtl/rake_sample_fifo.sv b/rtl/rake_sample_fifo.sv
--- a/rtl/rake_sample_fifo.sv	2026-12-23 16:52:36.904994230 +0000
+++ b/rtl/rake_sample_fifo.sv	2026-12-23 16:52:51.197049800 +0000
@@ -11,6 +11,7 @@
   // clk_core side
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        flush,
   output logic        pop,
   output logic        sample_valid,
@@ -32,6 +33,7 @@
   logic [3:0]  read_gray;
   logic [3:0]  write_gray_synced;
   logic        empty;
+  logic        write_running;
   logic        overflow_seen;
   logic        overflow_last;
   logic        overflow_change;
@@ -76,6 +78,20 @@
   // --------------------------------------------------------------------------
   // Read side
   // --------------------------------------------------------------------------
+  // The write side's reset clears write_gray in one step from any value, so
+  // the read side must not act on the synchronized pointer while or after
+  // that happens until both pointers are zero again. The write side's reset
+  // itself clears write_running, asynchronously and so before any clk_core
+  // edge can capture the cleared pointer, and the two-flop release keeps it
+  // low until the cleared pointer has passed the synchronizer. Meanwhile the
+  // read side neither pops nor holds a read pointer other than zero.
+  rake_reset_sync u_write_reset_sync (
+    .clk       (clk),
+    .rst_in_n  (wr_rst_n),
+    .test_mode (test_mode),
+    .rst_out_n (write_running)
+  );
+
   rake_sync #(
     .WIDTH (4)
   ) u_write_pointer_sync (
@@ -88,7 +104,7 @@
   assign empty = (read_gray == write_gray_synced);
 
   // At most one pop every second cycle
-  assign pop = !empty && !sample_valid && !flush;
+  assign pop = !empty && !sample_valid && !flush && write_running;
 
   assign read_pointer_next = read_pointer + 4'd1;
 
@@ -97,7 +113,7 @@
       read_pointer <= 4'd0;
       read_gray    <= 4'd0;
       sample_valid <= 1'b0;
-    end else if (flush) begin
+    end else if (flush || !write_running) begin
       read_pointer <= 4'd0;
       read_gray    <= 4'd0;
       sample_valid <= 1'b0;
@@ -148,17 +164,17 @@
   // Assertions
   // --------------------------------------------------------------------------
   a_pop_spacing : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || test_mode)
     sample_valid |=> !sample_valid
   );
 
   a_read_written : assert property (
-    @(posedge clk) disable iff (!rst_n || !wr_rst_n || flush)
+    @(posedge clk) disable iff (!rst_n || !wr_rst_n || flush || test_mode)
     pop |-> (read_pointer != write_pointer)
   );
 
   a_write_gray_step : assert property (
-    @(posedge clk_adc) disable iff (!wr_rst_n)
+    @(posedge clk_adc) disable iff (!wr_rst_n || test_mode)
     $countones(write_gray ^ $past(write_gray)) <= 1
   );
 
diff -ruN a/rtl/rake_symbol_engine.sv b/rtl/rake_symbol_engine.sv
--- a/rtl/rake_symbol_engine.sv	2026-12-23 16:52:36.905176431 +0000
+++ b/rtl/rake_symbol_engine.sv	2026-12-23 16:54:57.105689397 +0000
@@ -8,6 +8,7 @@
   input  logic                      clk,
   input  logic                      rst_n,
   input  logic                      scan_en,
+  input  logic                      test_mode,
   input  logic                      slot_phase,
   input  logic                      clear_all,
   input  logic [2:0]                alpha,
@@ -594,11 +595,15 @@
   // --------------------------------------------------------------------------
   // Checks
   // --------------------------------------------------------------------------
-  assert property (@(posedge clk) disable iff (!rst_n) (|ram_write) |-> !slot_phase)
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode) (|ram_write) |-> !slot_phase)
     else $error("deskew write outside its slot");
 
-  // Every dump must reach its slot valid bit within 100 cycles, counted
-  // from the rise of dump_pending.
+  // Every dump must reach its slot valid bit within SERVICE_BOUND cycles,
+  // counted from the rise of dump_pending: nine cycles of the front end for
+  // each finger ahead of it and itself, and the back end's writes after
+  // (68 cycles with six fingers, 86 with eight, 104 with ten).
+  localparam int SERVICE_BOUND = 9 * NUM_FINGERS + 14;
+
   for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_bound
     logic       pending_before;
     logic       outstanding;
@@ -622,8 +627,8 @@
       end
     end
 
-    assert property (@(posedge clk) disable iff (!rst_n) !(outstanding && (waited == 8'd100)))
-      else $error("finger %0d not served within 100 cycles", f);
+    assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(outstanding && (waited == 8'(SERVICE_BOUND))))
+      else $error("finger %0d not served within %0d cycles", f, SERVICE_BOUND);
   end
 
 endmodule
