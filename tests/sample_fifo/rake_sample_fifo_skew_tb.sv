// ============================================================================
// rake_sample_fifo_skew_tb.sv    ADC breaks under read-side clock skew
// ============================================================================
`timescale 1ns/1ps

module rake_sample_fifo_skew_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam real CORE_PERIOD = 1000.0 / 81.92;
  localparam real ADC_PERIOD  = 1000.0 / 32.768;
  localparam real CORE_START  = 5.0;
  localparam real ADC_START   = 9.0;

  // Both clocks repeat their relative phase every frame of two ADC periods
  localparam real FRAME = 5.0 * CORE_PERIOD;

  localparam int  SKEW_COUNT      = 4;
  localparam int  FALL_COUNT      = 25;
  localparam real FALL_FIRST      = 0.010;
  localparam real FALL_STEP       = 0.020;
  localparam real START_OFFSET    = 27.0;
  localparam int  RESET_FRAMES    = 2;
  localparam real TRAFFIC_BEFORE  = 2000.0;
  localparam real BREAK_LENGTH    = 300.0;
  localparam real TRAFFIC_AFTER   = 1000.0;
  localparam real LAUNCH_DELAY    = 0.7;
  localparam int  BEFORE_MINIMUM  = 55;
  localparam int  RESUMED_MINIMUM = 25;
  localparam int  PRINT_LIMIT     = 10;
  localparam int  TRIAL_COUNT     = SKEW_COUNT * FALL_COUNT;

  localparam real SKEWS [SKEW_COUNT] = '{0.0, 0.1, 0.2, 0.4};

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic clk_adc  = 1'b0;

  initial begin
    for (longint edge_count = 0; ; edge_count++) begin
      #(CORE_START + edge_count * CORE_PERIOD / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    for (longint edge_count = 0; ; edge_count++) begin
      #(ADC_START + edge_count * ADC_PERIOD / 2.0 - $realtime);
      clk_adc = ~clk_adc;
    end
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        rst_core_n = 1'b0;
  logic        rst_adc_n  = 1'b1;
  logic        test_mode  = 1'b0;
  logic [23:0] adc_sample = '0;

  logic        core_clk;
  logic        adc_clk;
  logic        ahb_clk;
  logic        core_rst_n;
  logic        adc_wr_rst_n;
  logic        ahb_rst_n;
  logic        adc_running;
  logic        adc_break;

  logic        fifo_clk = 1'b0;
  logic        fifo_rst_n;
  logic        fifo_flush;

  logic        pop;
  logic        sample_valid;
  logic [23:0] sample;
  logic        overflow_event;
  logic [13:0] timeline;
  logic [13:0] next_timeline;
  logic        first_sample;
  logic        srch_epoch;
  logic        slot_phase;

  rake_clock_reset u_clock_reset (
    .clk_core_pin (clk_core),
    .clk_adc_pin  (clk_adc),
    .hclk_pin     (1'b0),
    .scan_clk     (1'b0),
    .test_mode    (test_mode),
    .rst_core_n   (rst_core_n),
    .rst_adc_n    (rst_adc_n),
    .hresetn      (1'b1),
    .clk_core     (core_clk),
    .clk_adc      (adc_clk),
    .hclk         (ahb_clk),
    .core_rst_n   (core_rst_n),
    .adc_wr_rst_n (adc_wr_rst_n),
    .hclk_rst_n   (ahb_rst_n),
    .adc_running  (adc_running)
  );

  assign adc_break = !adc_running;

  // Read side's clock, clock_skew later than the timeline's
  realtime clock_skew = 0.0;

  always @(core_clk) begin
    fifo_clk <= #(clock_skew) core_clk;
  end

  // The flush and the core reset leave registers on the early clock. In the
  // simulator they would reach the read side at once, ahead of its own edge
  // of the same cycle, which is a hold violation that timing closure rules
  // out. They arrive 0.7 ns after the early edge instead, past the read
  // side's edge at every skew within the 0.6 ns limit.
  assign #(LAUNCH_DELAY) fifo_flush = adc_break;
  assign #(LAUNCH_DELAY) fifo_rst_n = core_rst_n;

  // Release 1.3.2's FIFO has a test_mode port (FIFO_TEST_MODE), and release
  // 1.3.3's a checks_off port for its assertions (FIFO_CHECKS_OFF)
  rake_sample_fifo u_sample_fifo (
    .clk_adc        (adc_clk),
    .wr_rst_n       (adc_wr_rst_n),
    .adc_sample     (adc_sample),
    .clk            (fifo_clk),
    .rst_n          (fifo_rst_n),
`ifdef FIFO_TEST_MODE
    .test_mode      (test_mode),
`endif
`ifdef FIFO_CHECKS_OFF
    .checks_off     (1'b0),
`endif
    .flush          (fifo_flush),
    .pop            (pop),
    .sample_valid   (sample_valid),
    .sample         (sample),
    .overflow_event (overflow_event)
  );

  rake_timeline u_timeline (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .pop           (pop),
    .sample_valid  (sample_valid),
    .timeline      (timeline),
    .next_timeline (next_timeline),
    .first_sample  (first_sample),
    .srch_epoch    (srch_epoch),
    .slot_phase    (slot_phase)
  );

  // --------------------------------------------------------------------------
  // Numbered samples
  // --------------------------------------------------------------------------
  always @(negedge clk_adc) begin
    adc_sample <= adc_sample + 24'd1;
  end

  // --------------------------------------------------------------------------
  // Trial bookkeeping
  // --------------------------------------------------------------------------
  int trial          = -1;
  int outside_errors = 0;
  int trial_errors   [TRIAL_COUNT];
  int trial_skipped  [TRIAL_COUNT];
  int trial_repeated [TRIAL_COUNT];
  int trial_older    [TRIAL_COUNT];
  int trial_refused  [TRIAL_COUNT];
  int printed        = 0;

  function automatic int trial_skew(input int index);
    return int'(SKEWS[index / FALL_COUNT] * 1000.0);
  endfunction

  function automatic int trial_fall(input int index);
    return int'((FALL_FIRST + (index % FALL_COUNT) * FALL_STEP) * 1000.0);
  endfunction

  typedef enum {OTHER, SKIPPED, REPEATED, OLDER, REFUSED} fault_kind_t;

  task automatic fault(input string message, input fault_kind_t kind);
    if (trial < 0) begin
      outside_errors++;
    end else begin
      trial_errors[trial]++;
      case (kind)
        REPEATED: trial_repeated[trial]++;
        OLDER:    trial_older[trial]++;
        REFUSED:  trial_refused[trial]++;
        default:  ;
      endcase
    end
    if (printed < PRINT_LIMIT) begin
      if (trial < 0) begin
        $error("before the trials at %0.3f ns: %s", $realtime, message);
      end else begin
        $error("trial %0d, skew %0d ps, fall %0d ps before the edge, at %0.3f ns: %s",
               trial, trial_skew(trial), trial_fall(trial), $realtime, message);
      end
      printed++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Samples refused by the write side
  // --------------------------------------------------------------------------
  // A sample present at a clk_adc edge while wr_rst_n is low is never
  // written, so it must never be broadcast. The range covers the last break.
  int unsigned refused_first = 0;
  int unsigned refused_last  = 0;
  bit          refusing      = 1'b0;

  always @(posedge clk_adc) begin
    if (!adc_wr_rst_n) begin
      if (!refusing) begin
        refused_first = adc_sample;
      end
      refused_last = adc_sample;
      refusing     = 1'b1;
    end else begin
      refusing = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast checks
  // --------------------------------------------------------------------------
  // Sampled on the falling edge of the early clock, clear of the updates of
  // both clocks. A word that fails the number check is not taken as the
  // reference, so that the timeline is judged against the value at which
  // the rightful broadcasts left it.
  bit          have_last        = 1'b0;
  bit          break_since_last = 1'b0;
  int unsigned last_number;
  logic [13:0] last_timeline;
  int          broadcasts       = 0;
  int          before_break     = 0;
  int          resumed          = 0;
  bit          break_seen       = 1'b0;

  always @(negedge clk_core) begin
    if (!core_rst_n) begin
      have_last        = 1'b0;
      break_since_last = 1'b0;
    end else begin
      if (sample_valid) begin
        bit          number_right;
        logic [13:0] step;

        broadcasts++;
        number_right = 1'b1;
        if (!have_last) begin
          if (timeline != 14'd0) begin
            fault($sformatf("first sample after the core reset has timeline %0d", timeline), OTHER);
          end
        end else begin
          if (sample >= refused_first && sample <= refused_last) begin
            fault($sformatf("sample %0d broadcast after %0d, though it came while the write side was in reset",
                            sample, last_number), REFUSED);
            number_right = 1'b0;
          end else if (sample <= last_number) begin
            fault($sformatf("sample %0d broadcast after %0d, an older word", sample, last_number), OLDER);
            number_right = 1'b0;
          end else if (!break_since_last && sample != last_number + 1) begin
            fault($sformatf("sample %0d broadcast after %0d without a break", sample, last_number), OTHER);
            number_right = 1'b0;
          end

          // Steps beyond half the timeline's range count as going back
          step = timeline - last_timeline;
          if (step == 14'd0) begin
            fault($sformatf("sample %0d repeats timeline %0d", sample, timeline), REPEATED);
          end else if (step > 14'd1 && step < 14'd8192) begin
            fault($sformatf("sample %0d has timeline %0d after %0d%s", sample, timeline, last_timeline,
                            break_since_last ? ", the first after the break" : ""), SKIPPED);
            if (trial >= 0) begin
              trial_skipped[trial] += step - 14'd1;
            end
          end else if (step != 14'd1) begin
            fault($sformatf("sample %0d has timeline %0d after %0d, going back", sample, timeline, last_timeline),
                  REPEATED);
          end
        end

        if (number_right) begin
          have_last     = 1'b1;
          last_number   = sample;
          last_timeline = timeline;
        end
        if (break_seen) begin
          resumed++;
        end else begin
          before_break++;
        end
        break_since_last = 1'b0;
      end

      if (adc_break) begin
        break_since_last = 1'b1;
        break_seen       = 1'b1;
        if (pop) begin
          fault("pop while the ADC break is on", OTHER);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Edge placement
  // --------------------------------------------------------------------------
  realtime fall_time;
  realtime core_edge_time;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  // --------------------------------------------------------------------------
  // Trials
  // --------------------------------------------------------------------------
  // Every trial starts at the same point of a frame, so that its clocks meet
  // its resets alike and only the skew and the fall differ. rst_adc_n falls
  // ahead of a read-side edge at which a pop is due, and so after the
  // timeline's edge of that cycle whenever the fall is shorter than the skew.
  // Every reset edge lies more than 1.5 ns from each rising clk_adc edge.
  task automatic finish_trial();
    if (before_break < BEFORE_MINIMUM) begin
      fault($sformatf("only %0d samples broadcast before the break", before_break), OTHER);
    end
    if (!break_seen) begin
      fault("the ADC break was never seen in clk_core", OTHER);
    end
    if (resumed < RESUMED_MINIMUM) begin
      fault($sformatf("only %0d samples broadcast after the break", resumed), OTHER);
    end
  endtask

  initial begin
    realtime start_time;
    realtime edge_time;
    int      failed;
    int      skipped;
    int      repeated;
    int      older;
    int      refused;
    int      failed_total;
    int      skipped_total;
    int      repeated_total;
    int      older_total;
    int      refused_total;
    string   falls;
    string   counts;

    for (int index = 0; index < TRIAL_COUNT; index++) begin
      trial_errors[index]   = 0;
      trial_skipped[index]  = 0;
      trial_repeated[index] = 0;
      trial_older[index]    = 0;
      trial_refused[index]  = 0;
    end

    start_time = CORE_START + START_OFFSET;
    for (int index = 0; index < TRIAL_COUNT; index++) begin
      // Core reset and release
      #(start_time - $realtime);
      trial        = index;
      clock_skew   = SKEWS[index / FALL_COUNT];
      rst_core_n   = 1'b0;
      break_seen   = 1'b0;
      before_break = 0;
      resumed      = 0;
      #(RESET_FRAMES * FRAME);
      rst_core_n = 1'b1;
      #(TRAFFIC_BEFORE);

      // Pop due at the next read-side edge
      do begin
        @(negedge fifo_clk);
      end while (!pop);
      edge_time = $realtime + CORE_PERIOD / 2.0;
      #(CORE_PERIOD / 2.0 - trial_fall(index) / 1000.0);
      fall_time = $realtime;
      rst_adc_n = 1'b0;

      @(posedge fifo_clk);
      if ($realtime - edge_time > 0.002 || edge_time - $realtime > 0.002) begin
        fault($sformatf("read-side edge at %0.3f ns, not at %0.3f ns", $realtime, edge_time), OTHER);
      end
      if ($realtime - core_edge_time - clock_skew > 0.002 || core_edge_time + clock_skew - $realtime > 0.002) begin
        fault($sformatf("read-side edge %0.3f ns after the timeline's", $realtime - core_edge_time), OTHER);
      end
      if ($realtime - fall_time - trial_fall(index) / 1000.0 > 0.002 ||
          fall_time + trial_fall(index) / 1000.0 - $realtime > 0.002) begin
        fault($sformatf("rst_adc_n fell %0.3f ns before the read-side edge", $realtime - fall_time), OTHER);
      end

      // Break and traffic
      #(fall_time + BREAK_LENGTH - $realtime);
      rst_adc_n = 1'b1;
      #(TRAFFIC_AFTER);
      finish_trial();
      start_time += $ceil(($realtime - start_time) / FRAME) * FRAME;
    end
    trial = -1;

    // Results by skew
    failed_total   = 0;
    skipped_total  = 0;
    repeated_total = 0;
    older_total    = 0;
    refused_total  = 0;
    counts         = "";
    for (int skew_index = 0; skew_index < SKEW_COUNT; skew_index++) begin
      failed   = 0;
      skipped  = 0;
      repeated = 0;
      older    = 0;
      refused  = 0;
      falls    = "";
      for (int fall_index = 0; fall_index < FALL_COUNT; fall_index++) begin
        int index;

        index = skew_index * FALL_COUNT + fall_index;
        if (trial_errors[index] != 0) begin
          failed++;
          skipped  += trial_skipped[index];
          repeated += trial_repeated[index];
          older    += trial_older[index];
          refused  += trial_refused[index];
          falls     = {falls, $sformatf(" %0d", trial_fall(index))};
        end
      end

      failed_total   += failed;
      skipped_total  += skipped;
      repeated_total += repeated;
      older_total    += older;
      refused_total  += refused;
      if (skew_index == 0) begin
        counts = $sformatf("%0d of %0d trials failed at %0d ps skew", failed, FALL_COUNT, trial_skew(0));
      end else begin
        counts = {counts, $sformatf(", %0d of %0d at %0d ps", failed, FALL_COUNT, trial_skew(skew_index * FALL_COUNT))};
      end
      $display("FIFO SKEW %3d ps: %0d of %0d trials failed, %0d values skipped, %0d repeated, %0d older words, %0d refused words, falls (ps):%s",
               trial_skew(skew_index * FALL_COUNT), failed, FALL_COUNT, skipped, repeated, older, refused,
               falls == "" ? " none" : falls);
    end

    if (failed_total == 0 && outside_errors == 0) begin
      $display("FIFO SKEW PASS: %0d trials, %0d samples broadcast", TRIAL_COUNT, broadcasts);
    end else begin
      $error("%0d of %0d trials failed, %0d errors outside the trials", failed_total, TRIAL_COUNT, outside_errors);
      $display("FIFO SKEW FAIL: %s, %0d timeline values skipped, %0d repeated, %0d older words, %0d refused words",
               counts, skipped_total, repeated_total, older_total, refused_total);
    end
    $finish;
  end

endmodule
