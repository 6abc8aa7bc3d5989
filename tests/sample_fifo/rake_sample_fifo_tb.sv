// ============================================================================
// rake_sample_fifo_tb.sv    Sample FIFO and timeline across ADC breaks
// ============================================================================
`timescale 1ns/1ps

module rake_sample_fifo_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam real CORE_PERIOD = 1000.0 / 81.92;
  localparam real ADC_PERIOD  = 1000.0 / 32.768;
  localparam real CORE_START  = 5.0;
  localparam real ADC_START   = 9.0;

  // Both clocks repeat their relative phase every frame of two ADC periods
  localparam real FRAME = 5.0 * CORE_PERIOD;

  localparam int  DELAY_COUNT      = 5;
  localparam int  DELAY_STEP       = 3;
  localparam int  PHASE_COUNT      = 40;
  localparam real PHASE_OFFSET     = 0.7;
  localparam int  WARMUP_FRAMES    = 40;
  localparam int  TRIAL_FRAMES     = 40;
  localparam int  BREAK_FRAMES     = 7;
  localparam int  RESUMED_MINIMUM  = 30;
  localparam real CORE_RESET_END   = 100.3;
  localparam int  PRINT_LIMIT      = 10;
  localparam int  TRIAL_COUNT      = DELAY_COUNT * PHASE_COUNT;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Every edge is placed from its own count, so that the 2.5 ratio of the
  // clocks holds exactly and the phase of a trial does not drift.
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

  logic        late_core_clk;
  logic        late_adc_clk;
  logic        late_ahb_clk;
  logic        late_core_rst_n;
  logic        late_adc_wr_rst_n;
  logic        late_ahb_rst_n;
  logic        on_time_running;

  logic        pop;
  logic        sample_valid;
  logic [23:0] sample;
  logic        overflow_event;
  logic [13:0] timeline;
  logic [13:0] next_timeline;
  logic        first_sample;
  logic        srch_epoch;
  logic        slot_phase;

  // rst_adc_late is rst_adc_n delayed by running_delay, which stands in for
  // a longer path to u_adc_running_sync inside the crossing bound. A force
  // on that synchronizer's input reached the whole port net in the
  // simulator, the write side's reset included, so a second instance of
  // the block takes the late pin and supplies adc_running instead.
  realtime running_delay = 0.0;
  logic    rst_adc_late  = 1'b1;

  always @(rst_adc_n) begin
    rst_adc_late <= #(running_delay) rst_adc_n;
  end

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
    .adc_running  (on_time_running)
  );

  rake_clock_reset u_late_clock_reset (
    .clk_core_pin (clk_core),
    .clk_adc_pin  (clk_adc),
    .hclk_pin     (1'b0),
    .scan_clk     (1'b0),
    .test_mode    (test_mode),
    .rst_core_n   (rst_core_n),
    .rst_adc_n    (rst_adc_late),
    .hresetn      (1'b1),
    .clk_core     (late_core_clk),
    .clk_adc      (late_adc_clk),
    .hclk         (late_ahb_clk),
    .core_rst_n   (late_core_rst_n),
    .adc_wr_rst_n (late_adc_wr_rst_n),
    .hclk_rst_n   (late_ahb_rst_n),
    .adc_running  (adc_running)
  );

  assign adc_break = !adc_running;

  // Release 1.3.2's FIFO has a test_mode port (FIFO_TEST_MODE), and release
  // 1.3.3's a checks_off port for its assertions (FIFO_CHECKS_OFF)
  rake_sample_fifo u_sample_fifo (
    .clk_adc        (adc_clk),
    .wr_rst_n       (adc_wr_rst_n),
    .adc_sample     (adc_sample),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
`ifdef FIFO_TEST_MODE
    .test_mode      (test_mode),
`endif
`ifdef FIFO_CHECKS_OFF
    .checks_off     (1'b0),
`endif
    .flush          (adc_break),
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
  int trial_errors  [TRIAL_COUNT];
  int trial_older   [TRIAL_COUNT];
  int trial_refused [TRIAL_COUNT];
  int printed        = 0;
  bit pointer_met   [DELAY_COUNT][16];
  int resumed        = 0;
  bit break_seen     = 1'b0;

  function automatic int trial_delay(input int index);
    return (index / PHASE_COUNT) * DELAY_STEP;
  endfunction

  function automatic int trial_phase(input int index);
    return index % PHASE_COUNT;
  endfunction

  // ADC periods added to the break ahead of a trial
  function automatic int break_extension(input int index);
    return trial_phase(index) % 16;
  endfunction

  typedef enum {OTHER, OLDER, REFUSED} fault_kind_t;

  task automatic fault(input string message, input fault_kind_t kind);
    if (trial < 0) begin
      outside_errors++;
    end else begin
      trial_errors[trial]++;
      if (kind == OLDER) begin
        trial_older[trial]++;
      end
      if (kind == REFUSED) begin
        trial_refused[trial]++;
      end
    end
    if (printed < PRINT_LIMIT) begin
      if (trial < 0) begin
        $error("before the trials at %0.3f ns: %s", $realtime, message);
      end else begin
        $error("trial %0d, delay %0d ns, phase %0d, at %0.3f ns: %s",
               trial, trial_delay(trial), trial_phase(trial), $realtime, message);
      end
      printed++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset arrival times
  // --------------------------------------------------------------------------
  realtime pin_fall_time;
  realtime write_fall_time;
  realtime late_fall_time;

  always @(negedge adc_wr_rst_n) begin
    write_fall_time = $realtime;
  end

  always @(negedge u_late_clock_reset.u_adc_running_sync.d) begin
    late_fall_time = $realtime;
  end

  // With no delay both instances must agree
  always @(negedge clk_core) begin
    if (core_rst_n && running_delay == 0.0 && adc_running !== on_time_running) begin
      fault("the two adc_running copies differ at no delay", OTHER);
    end
  end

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
  // Sampled on the falling edge, half a cycle clear of every register update.
  // A word that fails the number check is not taken as the reference, so
  // that the timeline after the break is judged against the value at which
  // the rightful broadcasts left it.
  bit          have_last        = 1'b0;
  bit          break_since_last = 1'b0;
  int unsigned last_number;
  logic [13:0] last_timeline;
  int          broadcasts       = 0;

  always @(negedge clk_core) begin
    if (core_rst_n) begin
      if (sample_valid) begin
        bit number_right;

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

          if (timeline != last_timeline + 14'd1) begin
            if (break_since_last) begin
              fault($sformatf("first sample %0d after the break has timeline %0d, the timeline stopped after %0d",
                              sample, timeline, last_timeline), OTHER);
            end else begin
              fault($sformatf("sample %0d has timeline %0d after %0d", sample, timeline, last_timeline), OTHER);
            end
          end
        end

        if (number_right) begin
          have_last     = 1'b1;
          last_number   = sample;
          last_timeline = timeline;
        end
        if (break_seen) begin
          resumed++;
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
  // Trials
  // --------------------------------------------------------------------------
  // Trial t asserts rst_adc_n alone at the same point of its frame plus
  // phase x FRAME / PHASE_COUNT. The break lasts BREAK_FRAMES frames and up
  // to 15 ADC periods more, which set the write pointer that the next
  // trial's assertion meets. With a fixed break every trial would write the
  // same count of samples and meet the same pointer. Every clock edge lies
  // at least 0.2 ns from each assertion, release and late copy, so that
  // none of them races an edge.
  task automatic finish_trial();
    if (!break_seen) begin
      fault("the ADC break was never seen in clk_core", OTHER);
    end
    if (resumed < RESUMED_MINIMUM) begin
      fault($sformatf("only %0d samples broadcast after the break", resumed), OTHER);
    end
    if (write_fall_time - pin_fall_time > 0.002 || write_fall_time < pin_fall_time) begin
      fault($sformatf("wr_rst_n fell %0.3f ns after the pin", write_fall_time - pin_fall_time), OTHER);
    end
    if (late_fall_time - pin_fall_time > running_delay + 0.002 ||
        late_fall_time - pin_fall_time < running_delay - 0.002) begin
      fault($sformatf("running synchronizer input fell %0.3f ns after the pin, not %0.3f ns",
                      late_fall_time - pin_fall_time, running_delay), OTHER);
    end
  endtask

  initial begin
    realtime trials_start;
    realtime fall_time;
    int      failed;
    int      older;
    int      refused;
    int      failed_total;
    int      older_total;
    int      refused_total;
    string   phases;
    int      pointers;

    for (int index = 0; index < TRIAL_COUNT; index++) begin
      trial_errors[index]  = 0;
      trial_older[index]   = 0;
      trial_refused[index] = 0;
    end

    // Core reset, then traffic
    #(CORE_RESET_END);
    rst_core_n = 1'b1;
    trials_start = CORE_START + WARMUP_FRAMES * FRAME;
    #(trials_start - $realtime);
    $display("traffic from %0.3f ns: %0d samples broadcast before the trials", $realtime, broadcasts);
    if (broadcasts < RESUMED_MINIMUM) begin
      fault($sformatf("only %0d samples broadcast before the trials", broadcasts), OTHER);
    end

    // ADC breaks at every delay and phase
    for (int index = 0; index < TRIAL_COUNT; index++) begin
      fall_time = trials_start + index * TRIAL_FRAMES * FRAME
                + trial_phase(index) * FRAME / PHASE_COUNT + PHASE_OFFSET;
      #(fall_time - $realtime);
      if (index > 0) begin
        finish_trial();
      end

      pointer_met[index / PHASE_COUNT][u_sample_fifo.write_pointer] = 1'b1;
      trial         = index;
      running_delay = trial_delay(index);
      break_seen    = 1'b0;
      resumed       = 0;
      pin_fall_time = $realtime;
      rst_adc_n     = 1'b0;
      #(BREAK_FRAMES * FRAME);
      if (index + 1 < TRIAL_COUNT) begin
        #(break_extension(index + 1) * ADC_PERIOD);
      end
      rst_adc_n = 1'b1;
    end
    #(trials_start + TRIAL_COUNT * TRIAL_FRAMES * FRAME + PHASE_OFFSET - $realtime);
    finish_trial();

    // Results by delay
    failed_total  = 0;
    older_total   = 0;
    refused_total = 0;
    for (int delay_index = 0; delay_index < DELAY_COUNT; delay_index++) begin
      failed  = 0;
      older   = 0;
      refused = 0;
      phases  = "";
      for (int phase = 0; phase < PHASE_COUNT; phase++) begin
        int index;

        index = delay_index * PHASE_COUNT + phase;
        if (trial_errors[index] != 0) begin
          failed++;
          older   += trial_older[index];
          refused += trial_refused[index];
          phases   = {phases, $sformatf(" %0d", phase)};
        end
      end
      pointers = 0;
      for (int value = 0; value < 16; value++) begin
        pointers += pointer_met[delay_index][value];
      end
      if (pointers != 16) begin
        $error("delay %0d ns: the assertions met only %0d of 16 write pointer values",
               delay_index * DELAY_STEP, pointers);
        outside_errors++;
      end

      failed_total  += failed;
      older_total   += older;
      refused_total += refused;
      $display("FIFO delay %2d ns: %0d of %0d trials failed, %0d older words, %0d refused words, phases:%s",
               delay_index * DELAY_STEP, failed, PHASE_COUNT, older, refused, phases == "" ? " none" : phases);
    end

    if (failed_total == 0 && outside_errors == 0) begin
      $display("FIFO PASS: %0d trials, %0d samples broadcast", TRIAL_COUNT, broadcasts);
    end else begin
      $error("%0d of %0d trials failed, %0d errors outside the trials", failed_total, TRIAL_COUNT, outside_errors);
      $display("FIFO FAIL: %0d of %0d trials failed, %0d refused words broadcast, %0d older words broadcast",
               failed_total, TRIAL_COUNT, refused_total, older_total);
    end
    $finish;
  end

endmodule
