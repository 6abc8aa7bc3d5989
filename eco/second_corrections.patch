diff -ruN a/rtl/noia_rake.sv b/rtl/noia_rake.sv
--- a/rtl/noia_rake.sv	2026-12-24 02:42:33.496973838 +0000
+++ b/rtl/noia_rake.sv	2026-12-24 03:58:14.241024829 +0000
@@ -60,6 +60,8 @@
   // Each reset also opens a clock gate or blocks a request by its level
   /* verilator lint_off SYNCASYNCNET */
   logic                      core_rst_n;
+  logic                      checks_off;
+  logic                      test_seen;
   logic                      adc_wr_rst_n;
   logic                      ahb_rst_n;
   /* verilator lint_on SYNCASYNCNET */
@@ -165,6 +167,19 @@
 
   assign adc_break = !adc_running;
 
+  // Functional assertions rest from test_mode until the core reset has acted,
+  // since shift and capture leave every register at a pattern value. Only
+  // assertions read checks_off, so synthesis removes it.
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      test_seen <= 1'b0;
+    end else if (test_mode) begin
+      test_seen <= 1'b1;
+    end
+  end
+
+  assign checks_off = test_mode | test_seen;
+
   // --------------------------------------------------------------------------
   // Sample FIFO and timeline
   // --------------------------------------------------------------------------
@@ -174,7 +189,7 @@
     .adc_sample     (adc_sample),
     .clk            (core_clk),
     .rst_n          (core_rst_n),
-    .test_mode      (test_mode),
+    .checks_off     (checks_off),
     .flush          (adc_break),
     .pop            (pop),
     .sample_valid   (sample_valid),
@@ -202,7 +217,7 @@
   ) u_allocator (
     .clk            (core_clk),
     .rst_n          (core_rst_n),
-    .test_mode      (test_mode),
+    .checks_off     (checks_off),
     .run            (run),
     .clear_all      (adc_break),
     .combine_delay  (combine_delay),
@@ -238,7 +253,7 @@
       .clk                 (core_clk),
       .rst_n               (core_rst_n),
       .scan_en             (scan_en),
-      .test_mode           (test_mode),
+      .checks_off          (checks_off),
       .sample_valid        (sample_valid),
       .sample              (sample),
       .next_timeline       (next_timeline),
@@ -278,7 +293,7 @@
     .clk             (core_clk),
     .rst_n           (core_rst_n),
     .scan_en         (scan_en),
-    .test_mode       (test_mode),
+    .checks_off      (checks_off),
     .slot_phase      (slot_phase),
     .clear_all       (adc_break),
     .alpha           (alpha),
@@ -310,7 +325,7 @@
       .clk         (core_clk),
       .rst_n       (core_rst_n),
       .scan_en     (scan_en),
-      .test_mode   (test_mode),
+      .checks_off  (checks_off),
       .write       (ram_write[f]),
       .read        (ram_read),
       .addr        (ram_addr),
@@ -329,7 +344,7 @@
     .clk             (core_clk),
     .rst_n           (core_rst_n),
     .scan_en         (scan_en),
-    .test_mode       (test_mode),
+    .checks_off      (checks_off),
     .slot_phase      (slot_phase),
     .clear_all       (adc_break),
     .timeline        (timeline),
@@ -359,7 +374,7 @@
   ) u_ahb_slave (
     .hclk              (ahb_clk),
     .hresetn           (ahb_rst_n),
-    .test_mode         (test_mode),
+    .checks_off        (checks_off),
     .ahb_hsel          (ahb_hsel),
     .ahb_haddr         (ahb_haddr),
     .ahb_htrans_active (ahb_htrans[1]),
@@ -385,7 +400,7 @@
     .clk                 (core_clk),
     .rst_n               (core_rst_n),
     .scan_en             (scan_en),
-    .test_mode           (test_mode),
+    .checks_off          (checks_off),
     .request             (request),
     .request_address     (request_address),
     .request_write       (request_write),
diff -ruN a/rtl/rake_ahb_slave.sv b/rtl/rake_ahb_slave.sv
--- a/rtl/rake_ahb_slave.sv	2026-12-24 02:42:33.497351496 +0000
+++ b/rtl/rake_ahb_slave.sv	2026-12-24 02:51:04.467160363 +0000
@@ -9,7 +9,7 @@
 ) (
   input  logic        hclk,
   input  logic        hresetn,
-  input  logic        test_mode,
+  input  logic        checks_off,
 
   // AHB-Lite
   input  logic        ahb_hsel,
@@ -168,12 +168,12 @@
   // Assertions
   // --------------------------------------------------------------------------
   a_error_two_cycles : assert property (
-    @(posedge hclk) disable iff (!hresetn || test_mode)
+    @(posedge hclk) disable iff (!hresetn || checks_off)
     (ahb_hresp && !ahb_hreadyout) |=> (ahb_hresp && ahb_hreadyout)
   );
 
   a_request_held : assert property (
-    @(posedge hclk) disable iff (!hresetn || test_mode)
+    @(posedge hclk) disable iff (!hresetn || checks_off)
     (request && !acknowledge_seen && !core_reset_seen) |=> request
   );
 
diff -ruN a/rtl/rake_allocator.sv b/rtl/rake_allocator.sv
--- a/rtl/rake_allocator.sv	2026-12-24 02:42:33.495871219 +0000
+++ b/rtl/rake_allocator.sv	2026-12-24 02:51:04.467520940 +0000
@@ -9,7 +9,7 @@
 ) (
   input  logic                      clk,
   input  logic                      rst_n,
-  input  logic                      test_mode,
+  input  logic                      checks_off,
   input  logic                      run,
   input  logic                      clear_all,
   input  logic [13:0]               combine_delay,
@@ -519,27 +519,27 @@
   // Assertions
   // --------------------------------------------------------------------------
   a_one_assignment : assert property (
-    @(posedge clk) disable iff (!rst_n || test_mode)
+    @(posedge clk) disable iff (!rst_n || checks_off)
     $onehot0(assign_valid)
   );
 
   a_ready_when_idle : assert property (
-    @(posedge clk) disable iff (!rst_n || test_mode)
+    @(posedge clk) disable iff (!rst_n || checks_off)
     srch_ready |-> (state == STATE_IDLE)
   );
 
   a_one_retirement_event : assert property (
-    @(posedge clk) disable iff (!rst_n || test_mode)
+    @(posedge clk) disable iff (!rst_n || checks_off)
     !(retired_window && retired_merged)
   );
 
   a_monitor_retires_one : assert property (
-    @(posedge clk) disable iff (!rst_n || test_mode)
+    @(posedge clk) disable iff (!rst_n || checks_off)
     (retired_window || retired_merged) |-> $onehot(retire)
   );
 
   a_merged_needs_mark : assert property (
-    @(posedge clk) disable iff (!rst_n || test_mode)
+    @(posedge clk) disable iff (!rst_n || checks_off)
     retired_merged |-> ($past(merged) != '0)
   );
 
diff -ruN a/rtl/rake_combiner.sv b/rtl/rake_combiner.sv
--- a/rtl/rake_combiner.sv	2026-12-24 02:42:33.495803102 +0000
+++ b/rtl/rake_combiner.sv	2026-12-24 02:51:04.467752224 +0000
@@ -8,7 +8,7 @@
   input  logic                      clk,
   input  logic                      rst_n,
   input  logic                      scan_en,
-  input  logic                      test_mode,
+  input  logic                      checks_off,
   input  logic                      slot_phase,
   input  logic                      clear_all,
   input  logic [13:0]               timeline,
@@ -428,19 +428,19 @@
   // --------------------------------------------------------------------------
   // Checks
   // --------------------------------------------------------------------------
-  assert property (@(posedge clk) disable iff (!rst_n || test_mode) ram_read |-> slot_phase)
+  assert property (@(posedge clk) disable iff (!rst_n || checks_off) ram_read |-> slot_phase)
     else $error("deskew read outside its slot");
 
-  assert property (@(posedge clk) disable iff (!rst_n || test_mode) push |-> (fill != 4'(FIFO_DEPTH)) || pop)
+  assert property (@(posedge clk) disable iff (!rst_n || checks_off) push |-> (fill != 4'(FIFO_DEPTH)) || pop)
     else $error("output FIFO overflow");
 
-  assert property (@(posedge clk) disable iff (!rst_n || test_mode) (|ram_rdata_valid) |-> (&ram_rdata_valid) && walking && (walk_index == '0))
+  assert property (@(posedge clk) disable iff (!rst_n || checks_off) (|ram_rdata_valid) |-> (&ram_rdata_valid) && walking && (walk_index == '0))
     else $error("read data returned outside the walk start");
 
-  assert property (@(posedge clk) disable iff (!rst_n || test_mode) (walking && (walk_index == '0)) |-> (&ram_rdata_valid))
+  assert property (@(posedge clk) disable iff (!rst_n || checks_off) (walking && (walk_index == '0)) |-> (&ram_rdata_valid))
     else $error("read data missing at the walk start");
 
-  assert property (@(posedge clk) disable iff (!rst_n || test_mode) read_valid_c |-> !walking || (walk_index == WALK_WIDTH'(NUM_FINGERS - 1)))
+  assert property (@(posedge clk) disable iff (!rst_n || checks_off) read_valid_c |-> !walking || (walk_index == WALK_WIDTH'(NUM_FINGERS - 1)))
     else $error("read bus walk overrun");
 
 endmodule
diff -ruN a/rtl/rake_deskew_ram.sv b/rtl/rake_deskew_ram.sv
--- a/rtl/rake_deskew_ram.sv	2026-12-24 02:42:33.496585980 +0000
+++ b/rtl/rake_deskew_ram.sv	2026-12-24 02:51:04.467929526 +0000
@@ -9,7 +9,7 @@
   input  logic        rst_n,
   /* verilator lint_on SYNCASYNCNET */
   input  logic        scan_en,
-  input  logic        test_mode,
+  input  logic        checks_off,
   input  logic        write,
   input  logic        read,
   input  logic [8:0]  addr,
@@ -103,7 +103,7 @@
   // --------------------------------------------------------------------------
   // Checks
   // --------------------------------------------------------------------------
-  assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(write && read))
+  assert property (@(posedge clk) disable iff (!rst_n || checks_off) !(write && read))
     else $error("deskew write and read requested together");
 
 endmodule
diff -ruN a/rtl/rake_finger.sv b/rtl/rake_finger.sv
--- a/rtl/rake_finger.sv	2026-12-24 02:42:33.496698541 +0000
+++ b/rtl/rake_finger.sv	2026-12-24 02:51:04.468155590 +0000
@@ -10,7 +10,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
-  input  logic        test_mode,
+  input  logic        checks_off,
 
   // sample broadcast
   input  logic        sample_valid,
@@ -570,7 +570,7 @@
   // filter one cycle late changes the frequency after edge 3 and fails here
   // whatever the strobe phase. An assign inside the window restarts the loop.
   carrier_loop_bound : assert property (
-    @(posedge clk) disable iff (!rst_n || test_mode)
+    @(posedge clk) disable iff (!rst_n || checks_off)
     x_valid
     && ($past(dump_load, 4) || $past(dump_load, 5) || $past(dump_load, 6))
     && !$past(assign_command, 1) && !$past(assign_command, 2) && !$past(assign_command, 3)
@@ -583,7 +583,7 @@
   // derotated by edge 6. The samples stop during an ADC break, so the check
   // is made only when one has arrived.
   carrier_loop_sample : assert property (
-    @(posedge clk) disable iff (!rst_n || test_mode)
+    @(posedge clk) disable iff (!rst_n || checks_off)
     $past(dump_load, 6)
     && ($past(sample_valid, 3) || $past(sample_valid, 2) || $past(sample_valid, 1))
     && $past(state == FINGER_ACTIVE, 3)
diff -ruN a/rtl/rake_register_file.sv b/rtl/rake_register_file.sv
--- a/rtl/rake_register_file.sv	2026-12-24 02:42:33.496806514 +0000
+++ b/rtl/rake_register_file.sv	2026-12-24 02:51:04.468355736 +0000
@@ -10,7 +10,7 @@
   input  logic                      clk,
   input  logic                      rst_n,
   input  logic                      scan_en,
-  input  logic                      test_mode,
+  input  logic                      checks_off,
 
   // bridge from hclk
   input  logic                      request,
@@ -313,7 +313,7 @@
   // Assertions
   // --------------------------------------------------------------------------
   a_acknowledge_follows : assert property (
-    @(posedge clk) disable iff (!rst_n || test_mode)
+    @(posedge clk) disable iff (!rst_n || checks_off)
     access |=> acknowledge
   );
 
diff -ruN a/rtl/rake_sample_fifo.sv b/rtl/rake_sample_fifo.sv
--- a/rtl/rake_sample_fifo.sv	2026-12-24 02:42:33.495936091 +0000
+++ b/rtl/rake_sample_fifo.sv	2026-12-24 02:51:04.468864700 +0000
@@ -11,7 +11,7 @@
   // clk_core side
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        checks_off,
   input  logic        flush,
   output logic        pop,
   output logic        sample_valid,
@@ -24,6 +24,8 @@
   logic [3:0]  write_pointer;
   logic [3:0]  write_pointer_next;
   logic [3:0]  write_gray;
+  logic [1:0]  reset_history;
+  logic        pointer_clear;
   logic [3:0]  read_gray_synced;
   logic        full;
   logic        overflow_toggle;
@@ -33,6 +35,8 @@
   logic [3:0]  read_gray;
   logic [3:0]  write_gray_synced;
   logic        empty;
+  logic        write_reset_synced;
+  logic        write_release;
   logic        write_running;
   logic        overflow_seen;
   logic        overflow_last;
@@ -53,18 +57,36 @@
   // Full when the write pointer is eight ahead, both top Gray bits differ
   assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
 
+  // The write side's reset stops the writes at once and returns the Gray
+  // pointer to zero only at the third clk_adc edge at which the reset is low,
+  // 61 to 92 ns after its assertion, when the read side's synchronizer of
+  // that reset has already stopped the pops (specification, section 3.2).
+  // No other register holds the pointer, so a write that the reset's
+  // assertion meets in its setup window changes one Gray bit or none.
+  always_ff @(posedge clk_adc) begin
+    reset_history <= {reset_history[0], wr_rst_n};
+  end
+
+  assign pointer_clear = !wr_rst_n && (reset_history == 2'b00);
+
+  assign write_pointer      = {write_gray[3], write_gray[3] ^ write_gray[2],
+                               write_gray[3] ^ write_gray[2] ^ write_gray[1],
+                               write_gray[3] ^ write_gray[2] ^ write_gray[1] ^ write_gray[0]};
   assign write_pointer_next = write_pointer + 4'd1;
 
+  always_ff @(posedge clk_adc) begin
+    if (pointer_clear) begin
+      write_gray <= 4'd0;
+    end else if (wr_rst_n && !full) begin
+      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
+    end
+  end
+
   always_ff @(posedge clk_adc or negedge wr_rst_n) begin
     if (!wr_rst_n) begin
-      write_pointer   <= 4'd0;
-      write_gray      <= 4'd0;
       overflow_toggle <= 1'b0;
     end else if (full) begin
       overflow_toggle <= ~overflow_toggle;
-    end else begin
-      write_pointer <= write_pointer_next;
-      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
     end
   end
 
@@ -78,20 +100,35 @@
   // --------------------------------------------------------------------------
   // Read side
   // --------------------------------------------------------------------------
-  // The write side's reset clears write_gray in one step from any value, so
-  // the read side must not act on the synchronized pointer while or after
-  // that happens until both pointers are zero again. The write side's reset
-  // itself clears write_running, asynchronously and so before any clk_core
-  // edge can capture the cleared pointer, and the two-flop release keeps it
-  // low until the cleared pointer has passed the synchronizer. Meanwhile the
-  // read side neither pops nor holds a read pointer other than zero.
-  rake_reset_sync u_write_reset_sync (
-    .clk       (clk),
-    .rst_in_n  (wr_rst_n),
-    .test_mode (test_mode),
-    .rst_out_n (write_running)
+  // The write side's reset reaches the read side only as data, through a
+  // two-flop synchronizer of its level and one more register for its
+  // release. write_running falls two edges after the reset's arrival (three
+  // if the first stage resolves late), 49 ns after the assertion at most,
+  // before the cleared pointer can leave its synchronizer (73 ns at the
+  // earliest). It rises three edges after the release, which comes two
+  // clk_adc edges after the pin's, and so after the cleared pointer has
+  // crossed, as long as the reset pin is low for its minimum width of 100 ns
+  // (interface, section 7.5). While it is low the read side neither pops nor
+  // holds a read pointer other than zero.
+  rake_sync #(
+    .WIDTH (1)
+  ) u_write_reset_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (wr_rst_n),
+    .q     (write_reset_synced)
   );
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_release <= 1'b0;
+    end else begin
+      write_release <= write_reset_synced;
+    end
+  end
+
+  assign write_running = write_reset_synced && write_release;
+
   rake_sync #(
     .WIDTH (4)
   ) u_write_pointer_sync (
@@ -160,21 +197,22 @@
     end
   end
 
+
   // --------------------------------------------------------------------------
   // Assertions
   // --------------------------------------------------------------------------
   a_pop_spacing : assert property (
-    @(posedge clk) disable iff (!rst_n || test_mode)
+    @(posedge clk) disable iff (!rst_n || checks_off)
     sample_valid |=> !sample_valid
   );
 
   a_read_written : assert property (
-    @(posedge clk) disable iff (!rst_n || !wr_rst_n || flush || test_mode)
+    @(posedge clk) disable iff (!rst_n || !wr_rst_n || flush || checks_off)
     pop |-> (read_pointer != write_pointer)
   );
 
   a_write_gray_step : assert property (
-    @(posedge clk_adc) disable iff (!wr_rst_n || test_mode)
+    @(posedge clk_adc) disable iff (!wr_rst_n || checks_off)
     $countones(write_gray ^ $past(write_gray)) <= 1
   );
 
diff -ruN a/rtl/rake_symbol_engine.sv b/rtl/rake_symbol_engine.sv
--- a/rtl/rake_symbol_engine.sv	2026-12-24 02:42:33.497073795 +0000
+++ b/rtl/rake_symbol_engine.sv	2026-12-24 02:51:04.469143844 +0000
@@ -8,7 +8,7 @@
   input  logic                      clk,
   input  logic                      rst_n,
   input  logic                      scan_en,
-  input  logic                      test_mode,
+  input  logic                      checks_off,
   input  logic                      slot_phase,
   input  logic                      clear_all,
   input  logic [2:0]                alpha,
@@ -595,7 +595,7 @@
   // --------------------------------------------------------------------------
   // Checks
   // --------------------------------------------------------------------------
-  assert property (@(posedge clk) disable iff (!rst_n || test_mode) (|ram_write) |-> !slot_phase)
+  assert property (@(posedge clk) disable iff (!rst_n || checks_off) (|ram_write) |-> !slot_phase)
     else $error("deskew write outside its slot");
 
   // Every dump must reach its slot valid bit within SERVICE_BOUND cycles,
@@ -627,7 +627,7 @@
       end
     end
 
-    assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(outstanding && (waited == 8'(SERVICE_BOUND))))
+    assert property (@(posedge clk) disable iff (!rst_n || checks_off) !(outstanding && (waited == 8'(SERVICE_BOUND))))
       else $error("finger %0d not served within %0d cycles", f, SERVICE_BOUND);
   end
 
