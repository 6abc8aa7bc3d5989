// ============================================================================
// rake_allocator_merge_tb.sv    Allocator merge cases at exact cycles
// ============================================================================
`timescale 1ns/1ps

module rake_allocator_merge_tb #(
  parameter int NUM_FINGERS = 6
);
  import rake_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int WAIT_LIMIT      = 200;
  localparam int PRINT_LIMIT     = 40;

  // The monitor judges finger 1 in the cycles that leave 3 modulo
  // NUM_FINGERS. A pair's step is placed a fixed lead before such a
  // judgement, so that the CTRL writes around the finding keep the same
  // distances from the step at every finger count.
  function automatic int step_before(input int goal, input int lead);
    return goal - ((goal + lead - 3) % NUM_FINGERS);
  endfunction

  // Trial timetable, in cycles after the reset
  localparam int SETUP_DONE  = 150;
  localparam int STEP_CYCLE  = step_before(200, 7);
  localparam int SECOND_STEP = step_before(400, 5);
  localparam int TRIAL_END   = 600;

  // Timetable of the trials on eight busy fingers
  localparam int BUSY_SETUP_DONE = 300;
  localparam int BUSY_ACTION     = 340;
  localparam int BUSY_CHECK      = 480;

  localparam logic [31:0] CTRL_RUN         = 32'h1;
  localparam logic [31:0] CTRL_CLEAR       = 32'h2;
  localparam logic [31:0] CTRL_MERGE       = 32'h4;
  localparam logic [31:0] CTRL_RUN_MERGE   = CTRL_RUN | CTRL_MERGE;

  // --------------------------------------------------------------------------
  // Clock, reset and cycle count
  // --------------------------------------------------------------------------
  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ALLOCATOR FAIL watchdog: no end after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1, "watchdog");
  end

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------
  logic                      request = 1'b0;
  logic [9:0]                request_address = '0;
  logic                      request_write = 1'b0;
  logic [31:0]               request_wdata = '0;
  logic                      acknowledge;
  logic [31:0]               read_data;

  logic                      run;
  logic                      merge_retire;
  logic [13:0]               combine_delay;

  logic                      srch_valid = 1'b0;
  logic                      srch_ready;
  logic [31:0]               srch_data = '0;

  logic [NUM_FINGERS*2-1:0]  finger_state;
  logic [NUM_FINGERS*4-1:0]  finger_tag;
  logic [NUM_FINGERS-1:0]    finger_antenna;
  logic [NUM_FINGERS*14-1:0] finger_delay;

  logic [NUM_FINGERS-1:0]    assign_valid;
  logic                      assign_antenna;
  logic [13:0]               assign_delay;
  logic [3:0]                assign_tag;
  logic [NUM_FINGERS-1:0]    retire;

  logic                      refused_window;
  logic                      refused_busy;
  logic                      duplicate;
  logic                      unknown_tag;
  logic                      replaced;
  logic                      retired_window;
  logic                      retired_merged;

  // unused configuration
  logic [23:0]               code_walsh;
  logic [3:0]                code_enable;
  logic [9:0]                scramble_seed;
  logic [3:0]                carrier_kp;
  logic [3:0]                carrier_ki;
  logic [15:0]               code_loop_threshold;
  logic [15:0]               lock_threshold;
  logic [2:0]                alpha;
  logic [4:0]                comp_shift;
  logic [4:0]                output_shift;

  rake_allocator #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_allocator (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (run),
    .clear_all      (1'b0),
    .combine_delay  (combine_delay),
    .merge_retire   (merge_retire),
    .srch_valid     (srch_valid),
    .srch_ready     (srch_ready),
    .srch_data      (srch_data),
    .finger_state   (finger_state),
    .finger_tag     (finger_tag),
    .finger_antenna (finger_antenna),
    .finger_delay   (finger_delay),
    .assign_valid   (assign_valid),
    .assign_antenna (assign_antenna),
    .assign_delay   (assign_delay),
    .assign_tag     (assign_tag),
    .retire         (retire),
    .refused_window (refused_window),
    .refused_busy   (refused_busy),
    .duplicate      (duplicate),
    .unknown_tag    (unknown_tag),
    .replaced       (replaced),
    .retired_window (retired_window),
    .retired_merged (retired_merged)
  );

  rake_register_file #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_register_file (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .request             (request),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_wdata       (request_wdata),
    .acknowledge         (acknowledge),
    .read_data           (read_data),
    .run                 (run),
    .merge_retire        (merge_retire),
    .combine_delay       (combine_delay),
    .code_walsh          (code_walsh),
    .code_enable         (code_enable),
    .scramble_seed       (scramble_seed),
    .carrier_kp          (carrier_kp),
    .carrier_ki          (carrier_ki),
    .code_loop_threshold (code_loop_threshold),
    .lock_threshold      (lock_threshold),
    .alpha               (alpha),
    .comp_shift          (comp_shift),
    .output_shift        (output_shift),
    .adc_break           (1'b0),
    .overflow_event      (1'b0),
    .drop_event          (1'b0),
    .timeline            (14'd0),
    .refused_window      (refused_window),
    .refused_busy        (refused_busy),
    .duplicate           (duplicate),
    .unknown_tag         (unknown_tag),
    .replaced            (replaced),
    .retired_window      (retired_window),
    .retired_merged      (retired_merged),
    .finger_state        (finger_state),
    .finger_locked       ('0),
    .finger_antenna      (finger_antenna),
    .finger_tag          (finger_tag),
    .finger_delay        (finger_delay)
  );

  // --------------------------------------------------------------------------
  // Fingers
  // --------------------------------------------------------------------------
  // Each finger registers the allocator's command and changes its status on
  // the next edge, as the finger of the specification does. The bench starts
  // a PENDING finger and steps an ACTIVE finger's tracked delay by one
  // half-chip in place of the symbol boundary and the code loop.
  logic [NUM_FINGERS-1:0] activate_request = '0;
  logic [NUM_FINGERS-1:0] step_up          = '0;
  logic [NUM_FINGERS-1:0] step_down        = '0;

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_finger
    logic        assign_command;
    logic        retire_command;
    logic        command_antenna;
    logic [13:0] command_delay;
    logic [3:0]  command_tag;
    logic [1:0]  state;
    logic        antenna;
    logic [13:0] delay;
    logic [3:0]  tag;

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        assign_command  <= 1'b0;
        retire_command  <= 1'b0;
        command_antenna <= 1'b0;
        command_delay   <= '0;
        command_tag     <= '0;
        state           <= FINGER_IDLE;
        antenna         <= 1'b0;
        delay           <= '0;
        tag             <= '0;
      end else begin
        assign_command <= assign_valid[f];
        retire_command <= retire[f];
        if (assign_valid[f]) begin
          command_antenna <= assign_antenna;
          command_delay   <= assign_delay;
          command_tag     <= assign_tag;
        end

        if (assign_command) begin
          state   <= FINGER_PENDING;
          antenna <= command_antenna;
          delay   <= command_delay;
          tag     <= command_tag;
        end else if (retire_command) begin
          state <= FINGER_IDLE;
        end else begin
          if (activate_request[f] && (state == FINGER_PENDING)) begin
            state <= FINGER_ACTIVE;
          end
          if (step_up[f] && (state == FINGER_ACTIVE)) begin
            delay <= delay + 14'd1;
          end
          if (step_down[f] && (state == FINGER_ACTIVE)) begin
            delay <= delay - 14'd1;
          end
        end
      end
    end

    assign finger_state[f*2 +: 2]    = state;
    assign finger_antenna[f]         = antenna;
    assign finger_delay[f*14 +: 14]  = delay;
    assign finger_tag[f*4 +: 4]      = tag;
  end

  function automatic logic [1:0] state_of(input logic [NUM_FINGERS*2-1:0] states, input int f);
    return states[f*2 +: 2];
  endfunction

  function automatic int delay_of(input logic [NUM_FINGERS*14-1:0] delays, input int f);
    return int'(delays[f*14 +: 14]);
  endfunction

  // --------------------------------------------------------------------------
  // Reference rules
  // --------------------------------------------------------------------------
  // Stored energy: the e of the report that last assigned the finger
  int last_energy = 0;
  int stored_energy [NUM_FINGERS];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < NUM_FINGERS; f++) begin
        stored_energy[f] <= 0;
      end
    end else begin
      for (int f = 0; f < NUM_FINGERS; f++) begin
        if (assign_valid[f]) begin
          stored_energy[f] <= last_energy;
        end
      end
    end
  end

  // Distance of rule 2, modulo 16,384
  function automatic int distance(input int a, input int b);
    int forward;
    forward = (a - b) & 16'h3FFF;
    return (forward < 16384 - forward) ? forward : 16384 - forward;
  endfunction

  // Merged test of the reference model: a stronger non-idle finger j on
  // k's antenna within 1 of it, the lower index winning a tie
  function automatic bit merges(input logic [NUM_FINGERS*2-1:0] states,
                                input logic [NUM_FINGERS-1:0] antennas,
                                input logic [NUM_FINGERS*14-1:0] delays,
                                input int j, input int k);
    if ((j == k) || (state_of(states, j) == FINGER_IDLE) || (antennas[j] != antennas[k])) begin
      return 1'b0;
    end
    if (distance(delay_of(delays, j), delay_of(delays, k)) > 1) begin
      return 1'b0;
    end
    return (stored_energy[j] > stored_energy[k]) || ((stored_energy[j] == stored_energy[k]) && (j < k));
  endfunction

  function automatic bit merged_rule(input logic [NUM_FINGERS*2-1:0] states,
                                     input logic [NUM_FINGERS-1:0] antennas,
                                     input logic [NUM_FINGERS*14-1:0] delays,
                                     input int k);
    for (int j = 0; j < NUM_FINGERS; j++) begin
      if (merges(states, antennas, delays, j, k)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Three non-idle fingers on one antenna, one of them k, pairwise within 1
  // and with equal stored energies
  function automatic bit tie_of_three(input logic [NUM_FINGERS*2-1:0] states,
                                      input logic [NUM_FINGERS-1:0] antennas,
                                      input logic [NUM_FINGERS*14-1:0] delays,
                                      input int k);
    for (int a = 0; a < NUM_FINGERS; a++) begin
      for (int b = a + 1; b < NUM_FINGERS; b++) begin
        if ((a == k) || (b == k)) begin
          continue;
        end
        if ((state_of(states, a) == FINGER_IDLE) || (state_of(states, b) == FINGER_IDLE) ||
            (state_of(states, k) == FINGER_IDLE)) begin
          continue;
        end
        if ((antennas[a] != antennas[k]) || (antennas[b] != antennas[k])) begin
          continue;
        end
        if ((distance(delay_of(delays, a), delay_of(delays, k)) > 1) ||
            (distance(delay_of(delays, b), delay_of(delays, k)) > 1) ||
            (distance(delay_of(delays, a), delay_of(delays, b)) > 1)) begin
          continue;
        end
        if ((stored_energy[a] == stored_energy[k]) && (stored_energy[b] == stored_energy[k])) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Finger k in a chain of three non-idle fingers on one antenna (delays d,
  // d + 1 and d + 2, energies falling along it) past its first finger, with
  // the three in both banks
  function automatic bit chain_across_banks(input logic [NUM_FINGERS*2-1:0] states,
                                            input logic [NUM_FINGERS-1:0] antennas,
                                            input logic [NUM_FINGERS*14-1:0] delays,
                                            input int k);
    int bank_size;
    bank_size = NUM_FINGERS / 2;
    for (int a = 0; a < NUM_FINGERS; a++) begin
      for (int b = 0; b < NUM_FINGERS; b++) begin
        for (int c = 0; c < NUM_FINGERS; c++) begin
          if ((a == b) || (b == c) || (a == c) || ((k != b) && (k != c))) begin
            continue;
          end
          if ((state_of(states, a) == FINGER_IDLE) || (state_of(states, b) == FINGER_IDLE) ||
              (state_of(states, c) == FINGER_IDLE)) begin
            continue;
          end
          if ((antennas[a] != antennas[b]) || (antennas[b] != antennas[c])) begin
            continue;
          end
          if ((distance(delay_of(delays, a), delay_of(delays, b)) != 1) ||
              (distance(delay_of(delays, b), delay_of(delays, c)) != 1) ||
              (distance(delay_of(delays, a), delay_of(delays, c)) != 2)) begin
            continue;
          end
          if ((stored_energy[a] <= stored_energy[b]) || (stored_energy[b] <= stored_energy[c])) begin
            continue;
          end
          if (((a / bank_size) != (b / bank_size)) || ((b / bank_size) != (c / bank_size))) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // Pairs of non-idle fingers on one antenna within 1 of each other and with
  // equal stored energies, k being the upper finger of one of them
  function automatic int tied_pairs(input logic [NUM_FINGERS*2-1:0] states,
                                    input logic [NUM_FINGERS-1:0] antennas,
                                    input logic [NUM_FINGERS*14-1:0] delays,
                                    input int k);
    int  count;
    bit  upper;
    count = 0;
    upper = 1'b0;
    for (int a = 0; a < NUM_FINGERS; a++) begin
      for (int b = a + 1; b < NUM_FINGERS; b++) begin
        if ((state_of(states, a) == FINGER_IDLE) || (state_of(states, b) == FINGER_IDLE) ||
            (antennas[a] != antennas[b]) || (stored_energy[a] != stored_energy[b])) begin
          continue;
        end
        if (distance(delay_of(delays, a), delay_of(delays, b)) <= 1) begin
          count++;
          upper |= (b == k);
        end
      end
    end
    return upper ? count : 0;
  endfunction

  function automatic bit all_busy(input logic [NUM_FINGERS*2-1:0] states);
    for (int f = 0; f < NUM_FINGERS; f++) begin
      if (state_of(states, f) == FINGER_IDLE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  string case_name = "";
  string trial     = "";
  int    errors [string];
  int    printed = 0;
  int    reached [string];

  function automatic void fail(input string message);
    if (!errors.exists(case_name)) begin
      errors[case_name] = 0;
    end
    errors[case_name]++;
    if (printed < PRINT_LIMIT) begin
      $display("ERROR %s %s cycle %0d: %s", case_name, trial, cycle, message);
    end
    printed++;
  endfunction

  function automatic void mark_reached(input string name, input int at, input string detail);
    if (!reached.exists(name)) begin
      reached[name] = 0;
    end
    reached[name]++;
    $display("REACHED %s at cycle %0d (%s, %s)", name, at, trial, detail);
  endfunction

  // --------------------------------------------------------------------------
  // Observation, once a cycle
  // --------------------------------------------------------------------------
  typedef struct {
    int                     at;
    logic [NUM_FINGERS-1:0] fingers;
    bit                     merged;
    bit                     window;
    logic [NUM_FINGERS-1:0] marks;
  } retirement_t;

  typedef struct {
    int at;
    int finger;
  } mark_t;

  retirement_t retirements [$];
  mark_t       marks [$];
  int          clears [$];
  int          merged_events [$];
  int          assignments [$];
  int          ctrl_changes [$];
  int          ready_while_halted;
  bit          watch_pending;
  bit          watch_tie;
  bit          watch_chain;
  bit          watch_pairs;
  bit          watch_upper;
  bit          watch_busy;
  bit          watch_every;
  string       armed_case;

  // Finger pairs seen merging, kept over the whole run
  bit          pair_seen [NUM_FINGERS][NUM_FINGERS];
  int          pairs_seen = 0;

  // Lines for the reference model's check of a trial's retirements
  bit          model_watch;
  string       model_kind;
  int          model_start;

  // Samples of the cycle before (measure stage) and two before (select)
  logic [NUM_FINGERS*2-1:0]  measured_state,   selected_state;
  logic [NUM_FINGERS-1:0]    measured_antenna, selected_antenna;
  logic [NUM_FINGERS*14-1:0] measured_delay,   selected_delay;
  logic                      measured_merge;
  logic [1:0]                ctrl_last;
  logic                      run_last;
  logic [NUM_FINGERS-1:0]    marks_last;

  function automatic void clear_logs();
    retirements.delete();
    marks.delete();
    clears.delete();
    merged_events.delete();
    assignments.delete();
    ctrl_changes.delete();
    ready_while_halted = 0;
    marks_last = '0;
    ctrl_last = 2'b00;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      int k;
      bit steady;

      // retirements and their events
      if (retire != '0) begin
        retirements.push_back('{cycle, retire, retired_merged, retired_window, marks_last});
      end else if (retired_merged || retired_window) begin
        fail("retirement event without a retirement");
      end
      if (retired_merged) begin
        merged_events.push_back(cycle);
        if (!$onehot(retire)) begin
          fail($sformatf("merged retirement of several fingers (%b)", retire));
        end else begin
          k = $clog2(retire);
          if (!merged_rule(finger_state, finger_antenna, finger_delay, k)) begin
            fail($sformatf("finger %0d retired on a merged mark but no stronger finger lies within 1", k));
          end
        end
      end
      if (retired_window) begin
        fail("no finger leaves the window here, but RETIRED_WINDOW is raised");
      end
      if ((retire != '0) && !retired_merged && (armed_case != "")) begin
        watch_case(armed_case);
        armed_case = "";
      end
      if (assign_valid != '0) begin
        assignments.push_back(cycle);
      end

      // marks and clears
      for (int f = 0; f < NUM_FINGERS; f++) begin
        if (u_allocator.merged[f] && !marks_last[f]) begin
          marks.push_back('{cycle, f});
        end
      end
      marks_last = u_allocator.merged;
      if (u_register_file.clear_counts) begin
        clears.push_back(cycle);
      end
      if ({merge_retire, run} != ctrl_last) begin
        ctrl_changes.push_back(cycle);
      end
      if (model_watch && merge_retire && !ctrl_last[1]) begin
        print_model_start();
      end
      ctrl_last = {merge_retire, run};
      if (!run && !run_last && srch_ready) begin
        ready_while_halted++;
      end
      run_last = run;

      // Judgement in its judge stage: k and its state from the select
      // stage, the others and MERGE_RETIRE from the measure stage
      if (u_allocator.judge_valid && measured_merge) begin
        k = int'(u_allocator.monitor_measured);
        steady = (selected_state == measured_state) && (selected_delay == measured_delay) &&
                 (selected_antenna == measured_antenna);
        if ((k < NUM_FINGERS) && steady && (state_of(selected_state, k) != FINGER_IDLE)) begin
          for (int j = 0; j < NUM_FINGERS; j++) begin
            if (!watch_pending || !merges(measured_state, measured_antenna, measured_delay, j, k)) begin
              continue;
            end
            if (state_of(measured_state, j) == FINGER_PENDING) begin
              mark_reached("pending_j", cycle, $sformatf("finger %0d judged beside stronger PENDING finger %0d", k, j));
              watch_pending = 1'b0;
            end else if (state_of(measured_state, k) == FINGER_PENDING) begin
              mark_reached("pending_k", cycle, $sformatf("PENDING finger %0d judged beside stronger finger %0d", k, j));
              watch_pending = 1'b0;
            end
          end
          if (watch_tie && tie_of_three(measured_state, measured_antenna, measured_delay, k) &&
              merged_rule(measured_state, measured_antenna, measured_delay, k)) begin
            mark_reached("tie3", cycle, $sformatf("finger %0d judged in a tie of three, MERGE_RETIRE 1", k));
            watch_tie = 1'b0;
          end

          // eight-finger cases, each on a judgement that marks k
          if (merged_rule(measured_state, measured_antenna, measured_delay, k)) begin
            if (watch_chain && chain_across_banks(measured_state, measured_antenna, measured_delay, k)) begin
              mark_reached("chain_banks", cycle, $sformatf("finger %0d judged merged in a chain of three across both banks", k));
              watch_chain = 1'b0;
            end
            if (watch_pairs && (tied_pairs(measured_state, measured_antenna, measured_delay, k) >= 2)) begin
              mark_reached("tie_pairs", cycle, $sformatf("finger %0d judged merged with %0d tied pairs standing", k,
                                                         tied_pairs(measured_state, measured_antenna, measured_delay, k)));
              watch_pairs = 1'b0;
            end
            if (watch_upper && (k >= 6)) begin
              for (int j = 6; j < NUM_FINGERS; j++) begin
                if (watch_upper && merges(measured_state, measured_antenna, measured_delay, j, k)) begin
                  mark_reached("upper_pair", cycle, $sformatf("finger %0d judged merged by finger %0d", k, j));
                  watch_upper = 1'b0;
                end
              end
            end
            for (int j = 0; j < NUM_FINGERS; j++) begin
              if (watch_every && merges(measured_state, measured_antenna, measured_delay, j, k) &&
                  !pair_seen[(j < k) ? j : k][(j < k) ? k : j]) begin
                pair_seen[(j < k) ? j : k][(j < k) ? k : j] = 1'b1;
                pairs_seen++;
                if (pairs_seen == NUM_FINGERS * (NUM_FINGERS - 1) / 2) begin
                  mark_reached("every_pair", cycle, $sformatf("finger %0d judged merged by finger %0d, pair %0d of %0d",
                                                              k, j, pairs_seen, pairs_seen));
                end
              end
            end
            if (watch_busy && all_busy(selected_state) && all_busy(measured_state)) begin
              mark_reached("all_busy", cycle, $sformatf("finger %0d judged merged with all %0d fingers busy", k,
                                                        NUM_FINGERS));
              watch_busy = 1'b0;
            end
          end
        end
      end

      selected_state   = measured_state;
      selected_antenna = measured_antenna;
      selected_delay   = measured_delay;
      measured_state   = finger_state;
      measured_antenna = finger_antenna;
      measured_delay   = finger_delay;
      measured_merge   = merge_retire;
    end
  end

  // --------------------------------------------------------------------------
  // Bench actions, each started at a falling edge
  // --------------------------------------------------------------------------
  int write_latency = -1;

  task automatic begin_trial(input string name);
    trial = name;
    srch_valid = 1'b0;
    request = 1'b0;
    activate_request = '0;
    step_up = '0;
    step_down = '0;
    watch_pending = 1'b0;
    watch_tie = 1'b0;
    watch_chain = 1'b0;
    watch_pairs = 1'b0;
    watch_upper = 1'b0;
    watch_busy = 1'b0;
    watch_every = 1'b0;
    armed_case = "";
    model_watch = 1'b0;
    model_start = -1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    clear_logs();
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic wait_until(input int at);
    if (cycle > at) begin
      fail($sformatf("timetable missed: cycle %0d wanted", at));
    end
    while (cycle < at) begin
      @(negedge clk);
    end
  endtask

  // One access through the request handshake of the register bridge
  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int waited;
    request_address = address;
    request_write = write;
    request_wdata = data;
    request = 1'b1;
    waited = 0;
    while (!acknowledge) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("no acknowledge");
        break;
      end
    end
    value = read_data;
    request = 1'b0;
    waited = 0;
    while (acknowledge) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("acknowledge stays high");
        break;
      end
    end
  endtask

  task automatic write_ctrl(input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, REG_CTRL, data, ignored);
  endtask

  // A CTRL write whose value CTRL holds from cycle at on
  task automatic write_ctrl_at(input logic [31:0] data, input int at);
    wait_until(at - write_latency);
    write_ctrl(data);
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] value);
    access(1'b0, address, 32'd0, value);
  endtask

  // The write latency of the bridge, from the first write of RUN
  task automatic calibrate();
    int raised;
    raised = cycle;
    write_ctrl(CTRL_RUN_MERGE);
    if (ctrl_changes.size() != 1) begin
      fail("CTRL write not seen");
    end else begin
      write_latency = ctrl_changes[0] - raised;
      $display("trial %s: CTRL holds a write %0d cycles after the request", trial, write_latency);
    end
  endtask

  function automatic logic [31:0] report_word(input bit add, input bit antenna, input int delay,
                                              input int energy, input int tag);
    return {add, antenna, 14'(delay), 12'(energy), 4'(tag)};
  endfunction

  task automatic offer(input logic [31:0] word, output int accepted);
    int waited;
    srch_data = word;
    srch_valid = 1'b1;
    waited = 0;
    accepted = -1;
    while (accepted < 0) begin
      if (srch_ready) begin
        accepted = cycle;
        last_energy = int'(word[15:4]);
      end
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("report never taken");
        break;
      end
    end
    srch_valid = 1'b0;
  endtask

  // An add report for a free path, which rule 3 gives the lowest IDLE finger
  task automatic assign_path(input bit antenna, input int delay, input int energy, input int tag);
    int accepted;
    int expected;
    int waited;
    expected = -1;
    for (int f = NUM_FINGERS - 1; f >= 0; f--) begin
      if (state_of(finger_state, f) == FINGER_IDLE) begin
        expected = f;
      end
    end
    offer(report_word(1'b1, antenna, delay, energy, tag), accepted);
    waited = 0;
    while ((assign_valid == '0) && (waited < 20)) begin
      @(negedge clk);
      waited++;
    end
    if (assign_valid != (NUM_FINGERS'(1) << expected)) begin
      fail($sformatf("report for tag %0d assigned %b, finger %0d expected", tag, assign_valid, expected));
    end
    repeat (3) @(negedge clk);
    if (state_of(finger_state, expected) != FINGER_PENDING) begin
      fail($sformatf("finger %0d not PENDING after its assignment", expected));
    end
  endtask

  task automatic activate(input int f);
    activate_request[f] = 1'b1;
    @(negedge clk);
    activate_request[f] = 1'b0;
  endtask

  task automatic step(input int f, input int direction);
    if (direction > 0) begin
      step_up[f] = 1'b1;
    end else begin
      step_down[f] = 1'b1;
    end
    @(negedge clk);
    step_up[f] = 1'b0;
    step_down[f] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Checks at the end of a trial
  // --------------------------------------------------------------------------
  // states: one letter a finger, I, P or A, and I for fingers past the string
  task automatic check_end(input string states, input int merged_count, input logic [31:0] ctrl);
    logic [31:0] value;
    string       seen;
    string       expected;
    wait_until(TRIAL_END);
    expected = states;
    while (expected.len() < NUM_FINGERS) begin
      expected = {expected, "I"};
    end
    seen = states_seen();
    if (seen != expected) begin
      fail($sformatf("finger states %s, %s expected", seen, expected));
    end
    read_register(REG_ALLOC_EVENTS, value);
    if (value !== (32'(merged_count) << 16)) begin
      fail($sformatf("ALLOC_EVENTS 0x%08h, 0x%08h expected", value, 32'(merged_count) << 16));
    end
    if (value[23:16] != 8'(merged_events.size()) && (clears.size() == 0)) begin
      fail($sformatf("RETIRED_MERGED %0d for %0d merged retirements", value[23:16], merged_events.size()));
    end
    read_register(REG_ALLOC_COUNTS, value);
    if (value !== 32'd0) begin
      fail($sformatf("ALLOC_COUNTS 0x%08h, 0 expected", value));
    end
    read_register(REG_CTRL, value);
    if (value !== ctrl) begin
      fail($sformatf("CTRL reads 0x%08h, 0x%08h expected", value, ctrl));
    end

    // With the bit set, no merged finger may be left
    if (merge_retire) begin
      for (int f = 0; f < NUM_FINGERS; f++) begin
        if ((state_of(finger_state, f) != FINGER_IDLE) &&
            merged_rule(finger_state, finger_antenna, finger_delay, f)) begin
          fail($sformatf("finger %0d still merged at the end", f));
        end
      end
    end
    if (run && !srch_ready) begin
      fail("srch_ready low at the end");
    end
  endtask

  function automatic string states_seen();
    string seen;
    seen = "";
    for (int f = 0; f < NUM_FINGERS; f++) begin
      case (state_of(finger_state, f))
        FINGER_IDLE:    seen = {seen, "I"};
        FINGER_PENDING: seen = {seen, "P"};
        FINGER_ACTIVE:  seen = {seen, "A"};
        default:        seen = {seen, "X"};
      endcase
    end
    return seen;
  endfunction

  // Trial name with a signed offset, clear_w-1 or clear_w+0
  function automatic string offset_name(input string prefix, input int offset);
    return $sformatf("%s%s%0d", prefix, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  function automatic int retirement_of(input int f, input int after);
    foreach (retirements[i]) begin
      if ((retirements[i].at >= after) && retirements[i].fingers[f]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int first_mark(input int f, input int after);
    foreach (marks[i]) begin
      if ((marks[i].at >= after) && (marks[i].finger == f)) begin
        return marks[i].at;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Case setups
  // ==========================================================================
  // Finger 0 at 300 and finger 1 at 302 on antenna 0. Finger 1 steps to 301
  // at STEP_CYCLE, within 1 of finger 0.
  task automatic pair_setup(input logic [31:0] ctrl, input int energy0, input int energy1,
                            input bit start0, input bit start1);
    write_ctrl(ctrl);
    assign_path(1'b0, 300, energy0, 1);
    assign_path(1'b0, 302, energy1, 2);
    wait_until(SETUP_DONE);
    if (start0) begin
      activate(0);
    end
    if (start1) begin
      activate(1);
    end
    wait_until(STEP_CYCLE);
    step(1, -1);
  endtask

  // Finger 0 left PENDING beside finger 1, which steps within 1 of it: the
  // weaker of the two must go as merged
  task automatic pending_trial(input string name, input int energy0, input int energy1, input int weaker,
                               input string states, input string message);
    int index;
    begin_trial(name);
    watch_pending = 1'b1;
    pair_setup(CTRL_RUN_MERGE, energy0, energy1, 1'b0, 1'b1);
    wait_until(STEP_CYCLE + 60);
    index = retirement_of(weaker, STEP_CYCLE);
    if ((index < 0) || !retirements[index].merged) begin
      fail(message);
    end
    check_end(states, 1, CTRL_RUN_MERGE);
  endtask

  // Fingers lower and upper of a tie both retired on merged marks after a
  // cycle, the lower first and the upper at least a round later; first is
  // the lower one's retirement, or -1 where either is missing
  task automatic check_tie_pair(input int lower, input int upper, input int after, output int first);
    int second;
    first = retirement_of(lower, after);
    second = retirement_of(upper, after);
    if ((first < 0) || (second < 0)) begin
      fail($sformatf("fingers %0d and %0d not both retired", lower, upper));
      first = -1;
    end else begin
      if (!retirements[first].merged || !retirements[second].merged) begin
        fail("a retirement of the tie not counted as merged");
      end
      if (retirements[first].at >= retirements[second].at) begin
        fail($sformatf("finger %0d retired before finger %0d, though both marks stood", upper, lower));
      end else if (retirements[second].at - retirements[first].at < NUM_FINGERS) begin
        fail("second retirement within a round of the first");
      end
    end
  endtask

  // Fingers 0, 1 and 2 on antenna 0 at 300, 302 and 304 with equal stored
  // energy, stepped to 300, 301 and 301 by cycle 230
  task automatic tie3_setup();
    write_ctrl(CTRL_RUN);
    assign_path(1'b0, 300, 500, 1);
    assign_path(1'b0, 302, 500, 2);
    assign_path(1'b0, 304, 500, 3);
    wait_until(SETUP_DONE);
    activate(0);
    activate(1);
    activate(2);
    wait_until(200);
    step(1, -1);
    wait_until(210);
    step(2, -1);
    wait_until(220);
    step(2, -1);
    wait_until(230);
    step(2, -1);
  endtask

  // One path a finger in index order, with tag f + 1, and every finger
  // started. MERGE_RETIRE is 0 meanwhile, then finger f steps moves[f]
  // half-chips into its place.
  task automatic busy_setup(input bit antennas [8], input int delays [8], input int energies [8],
                            input int moves [8]);
    write_ctrl(CTRL_RUN);
    for (int f = 0; f < NUM_FINGERS; f++) begin
      assign_path(antennas[f], delays[f], energies[f], f + 1);
    end
    wait_until(BUSY_SETUP_DONE);
    for (int f = 0; f < NUM_FINGERS; f++) begin
      activate(f);
    end
    for (int f = 0; f < NUM_FINGERS; f++) begin
      for (int i = 0; i < ((moves[f] < 0) ? -moves[f] : moves[f]); i++) begin
        step(f, moves[f]);
        @(negedge clk);
      end
    end
  endtask

  function automatic void watch_case(input string name);
    watch_chain = (name == "chain_banks");
    watch_pairs = (name == "tie_pairs");
    watch_upper = (name == "upper_pair");
    watch_busy  = (name == "all_busy");
    watch_every = (name == "every_pair");
  endfunction

  // Merged retirements after a cycle: one finger each, the lowest mark
  // standing, a round apart, and in the given order where it is fixed
  task automatic check_sequence(input int after, input string order, input int count);
    retirement_t late [$];
    int          index;
    late = retirements.find(item) with ((item.at > after) && item.merged);
    if (late.size() != count) begin
      fail($sformatf("%0d merged retirements, %0d expected", late.size(), count));
    end
    foreach (late[i]) begin
      index = $clog2(late[i].fingers);
      if (!$onehot(late[i].fingers)) begin
        fail($sformatf("merged retirement of fingers %b", late[i].fingers));
      end else if ((late[i].marks == '0) || (index != $clog2(late[i].marks & -late[i].marks))) begin
        fail($sformatf("finger %0d retired, marks %b stood", index, late[i].marks));
      end
      if ((i < order.len()) && (index != (order[i] - "0"))) begin
        fail($sformatf("finger %0d retired in place %0d, finger %s expected", index, i, order.substr(i, i)));
      end
      if ((i > 0) && (late[i].at - late[i-1].at < NUM_FINGERS)) begin
        fail("merged retirement within a round of the one before");
      end
    end
  endtask

  // A trial on every finger busy. A retire report for one finger's tag is
  // the action, with MERGE_RETIRE set before it decides, so that the round
  // after it marks every merged finger and the lowest goes first. Without
  // such a finger, MERGE_RETIRE is set in cycle set_at with no action, and
  // the monitor's phase picks the first retirement.
  task automatic busy_trial(input string name, input bit antennas [8], input int delays [8],
                            input int energies [8], input int moves [8], input int tag_finger,
                            input int set_at, input string order, input int count, input string states);
    int at;
    int index;
    begin_trial(name);
    busy_setup(antennas, delays, energies, moves);
    model_watch = 1'b1;
    if (tag_finger >= 0) begin
      // the case is watched from the action on
      armed_case = case_name;
      model_kind = "action";
      wait_until(BUSY_ACTION);
      offer(report_word(1'b0, 1'b0, 0, 0, tag_finger + 1), at);
      write_ctrl_at(CTRL_RUN_MERGE, at + 4);
      wait_until(BUSY_CHECK);
      index = retirement_of(tag_finger, at);
      if ((index < 0) || retirements[index].merged || (retirements[index].fingers != (NUM_FINGERS'(1) << tag_finger))) begin
        fail($sformatf("finger %0d not retired by its tag alone", tag_finger));
      end else if (retirements[index].at - 1 < at + 4) begin
        fail("MERGE_RETIRE not set before the retire report decided");
      end
    end else begin
      watch_case(case_name);
      model_kind = "phase";
      write_ctrl_at(CTRL_RUN_MERGE, set_at);
      wait_until(BUSY_CHECK);
    end
    if (model_start < 0) begin
      fail("MERGE_RETIRE never seen rising");
    end
    check_sequence(model_start, order, count);
    check_end(states, count, CTRL_RUN_MERGE);
    print_model_end();
  endtask

  // Lines for the reference model: the fingers when MERGE_RETIRE rises (index,
  // state, antenna, delay, stored energy), every retirement after it, and the
  // end of the trial
  function automatic void print_model_start();
    string line;
    string letters;
    model_start = cycle;
    letters = states_seen();
    line = $sformatf("MODEL start %s %s", trial, model_kind);
    for (int f = 0; f < NUM_FINGERS; f++) begin
      line = {line, $sformatf(" %0d:%s:%0d:%0d:%0d", f, letters.substr(f, f), finger_antenna[f],
                              delay_of(finger_delay, f), stored_energy[f])};
    end
    $display("%s", line);
  endfunction

  task automatic print_model_end();
    string how;
    foreach (retirements[i]) begin
      if ((model_start < 0) || (retirements[i].at < model_start)) begin
        continue;
      end
      how = retirements[i].merged ? "merged" : (retirements[i].window ? "window" : "tag");
      for (int f = 0; f < NUM_FINGERS; f++) begin
        if (retirements[i].fingers[f]) begin
          $display("MODEL retire %s %0d %s %0d", trial, f, how, retirements[i].at);
        end
      end
    end
    $display("MODEL end %s %s %0d", trial, states_seen(), merged_events.size());
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  int finding;
  int merged_at;
  int second_at;

  initial begin
    int index;
    int at;
    int first;
    int count;
    bit counted_before;
    retirement_t late [$];

    // ------------------------------------------------------------------------
    // Reference pair: MERGE_RETIRE 1 throughout
    // ------------------------------------------------------------------------
    // Finger 1 (energy 100) steps beside finger 0 (900). The judge cycle of
    // its first merged judgement is the finding, the cycle in which its
    // mark is then seen less one.
    case_name = "merge_write";
    begin_trial("reference");
    calibrate();
    pair_setup(CTRL_RUN_MERGE, 900, 100, 1'b1, 1'b1);
    wait_until(STEP_CYCLE + 60);
    finding = first_mark(1, STEP_CYCLE) - 1;
    index = retirement_of(1, STEP_CYCLE);
    merged_at = (index >= 0) ? retirements[index].at : -1;
    if ((finding < 0) || (index < 0) || !retirements[index].merged) begin
      fail("finger 1 not found merged and retired");
      $display("ALLOCATOR FAIL reference pair not retired, later cases have no finding cycle");
      $fatal(1, "reference");
    end
    $display("trial reference: finding in cycle %0d, merged retirement seen in cycle %0d", finding, merged_at);
    check_end("AIIIII", 1, CTRL_RUN_MERGE);

    // ------------------------------------------------------------------------
    // MERGE_RETIRE cleared around the finding
    // ------------------------------------------------------------------------
    // The judgement takes CTRL as it stands in its measure stage, finding - 1.
    // CTRL written in cycle w holds the new value from w + 1, so a write in
    // finding - 2 or earlier leaves finger 1 unmarked, and it stays; a write
    // in finding - 1 or later leaves the mark, which stands until the next
    // action, so finger 1 is retired and counted as in the reference.
    for (int offset = -3; offset <= 2; offset++) begin
      begin_trial(offset_name("clear_w", offset));
      pair_setup(CTRL_RUN_MERGE, 900, 100, 1'b1, 1'b1);
      write_ctrl_at(CTRL_RUN, finding + offset + 1);
      wait_until(STEP_CYCLE + 60);
      at = first_mark(1, STEP_CYCLE);
      if ((offset == 0) && (at == finding + 1) && (ctrl_changes.size() > 0) && (ctrl_changes[$] == finding + 1)) begin
        mark_reached("merge_write", finding, "CTRL.MERGE_RETIRE cleared in the judge cycle of finger 1's finding");
      end
      if (offset <= -2) begin
        if (retirement_of(1, STEP_CYCLE) >= 0) begin
          fail("finger 1 retired though its judgement took MERGE_RETIRE 0");
        end
        check_end("AAIIII", 0, CTRL_RUN);
      end else begin
        index = retirement_of(1, STEP_CYCLE);
        if ((index < 0) || !retirements[index].merged || (retirements[index].at != merged_at)) begin
          fail($sformatf("finger 1 not retired on its mark in cycle %0d after MERGE_RETIRE was cleared", merged_at));
        end
        check_end("AIIIII", 1, CTRL_RUN);
      end
    end

    // ------------------------------------------------------------------------
    // MERGE_RETIRE set around the finding
    // ------------------------------------------------------------------------
    // Set in finding - 2 or earlier, the judgement marks finger 1 as in the
    // reference. Set later, the finding judgement takes 0, and the next
    // judgement of finger 1, one round later, marks it.
    for (int offset = -3; offset <= 2; offset++) begin
      begin_trial(offset_name("set_w", offset));
      pair_setup(CTRL_RUN, 900, 100, 1'b1, 1'b1);
      write_ctrl_at(CTRL_RUN_MERGE, finding + offset + 1);
      wait_until(STEP_CYCLE + 60);
      index = retirement_of(1, STEP_CYCLE);
      at = (offset <= -2) ? merged_at : merged_at + NUM_FINGERS;
      if ((index < 0) || !retirements[index].merged || (retirements[index].at != at)) begin
        fail($sformatf("finger 1 not retired on its mark in cycle %0d", at));
      end
      check_end("AIIIII", 1, CTRL_RUN_MERGE);
    end

    // ------------------------------------------------------------------------
    // RUN falling around the finding
    // ------------------------------------------------------------------------
    // RUN 0 retires every finger and counts nothing. RUN 0 from the finding
    // cycle or earlier is an action no later than the judge stage, so the
    // judgement does not count and RETIRED_MERGED stays 0. RUN 0 from the
    // cycle in which the reference's merged retirement is seen or later
    // comes after that retirement, which counts 1. In between, the order of
    // the halt and the merged retirement is left open: either count, at
    // most one retirement on the mark, and none once RUN is 0.
    case_name = "run_fall";
    counted_before = 1'b0;
    for (int offset = -3; offset <= 3; offset++) begin
      int falls;
      begin_trial(offset_name("run_w", offset));
      pair_setup(CTRL_RUN_MERGE, 900, 100, 1'b1, 1'b1);
      falls = finding + offset + 1;
      write_ctrl_at(CTRL_MERGE, falls);
      wait_until(STEP_CYCLE + 60);
      at = first_mark(1, STEP_CYCLE);
      if ((offset == 0) && (at == finding + 1) && (ctrl_changes.size() > 0) && (ctrl_changes[$] == falls)) begin
        mark_reached("run_fall", finding, "CTRL.RUN written 0 in the judge cycle of finger 1's finding");
      end
      count = merged_events.size();
      foreach (merged_events[i]) begin
        if (merged_events[i] > falls) begin
          fail($sformatf("merged retirement seen in cycle %0d, after RUN fell in cycle %0d", merged_events[i], falls));
        end
      end
      if (falls <= finding && count != 0) begin
        fail("RETIRED_MERGED counts though RUN fell before the judgement counted");
      end
      if ((falls >= merged_at) && (count != 1)) begin
        fail("merged retirement made before RUN fell is not counted");
      end
      if (counted_before && (count == 0)) begin
        fail("counted when RUN fell earlier, not counted when it fell later");
      end
      counted_before = (count != 0);
      if (ready_while_halted != 0) begin
        fail("srch_ready high while RUN is 0");
      end
      $display("trial %s: RUN 0 from cycle %0d, finding in %0d, RETIRED_MERGED %0d", trial, falls, finding, count);
      check_end("IIIIII", count, CTRL_MERGE);

      // RUN again: nothing left to retire
      write_ctrl(CTRL_RUN_MERGE);
      wait_until(TRIAL_END + 60);
      if ((retirements[$].fingers != '1) || (merged_events.size() != count)) begin
        fail("retirement after RUN returned, with every finger idle");
      end
      if (!srch_ready) begin
        fail("srch_ready low after RUN returned");
      end
    end

    // ------------------------------------------------------------------------
    // CLEAR_COUNTS in the cycle of a merged retirement
    // ------------------------------------------------------------------------
    // The first merged retirement leaves RETIRED_MERGED at 1, and a second
    // pair is formed on finger 1. A clear and an increment of one counter in
    // one cycle give 1, a clear before the increment gives 1 and a clear
    // after it gives 0.
    case_name = "clear_merge";
    begin_trial("clear_reference");
    pair_setup(CTRL_RUN_MERGE, 900, 100, 1'b1, 1'b1);
    wait_until(300);
    assign_path(1'b0, 302, 100, 3);
    wait_until(380);
    activate(1);
    wait_until(SECOND_STEP);
    step(1, -1);
    wait_until(460);
    second_at = (merged_events.size() == 2) ? merged_events[1] : -1;
    if (second_at < 0) begin
      fail("second pair not retired");
    end
    check_end("AIIIII", 2, CTRL_RUN_MERGE);

    for (int offset = -2; offset <= 2; offset++) begin
      begin_trial(offset_name("clear_c", offset));
      pair_setup(CTRL_RUN_MERGE, 900, 100, 1'b1, 1'b1);
      wait_until(300);
      assign_path(1'b0, 302, 100, 3);
      wait_until(380);
      activate(1);
      wait_until(SECOND_STEP);
      step(1, -1);
      write_ctrl_at(CTRL_RUN_MERGE | CTRL_CLEAR, second_at + offset);
      wait_until(460);
      if ((clears.size() != 1) || (merged_events.size() != 2) || (merged_events[1] != second_at)) begin
        fail("clear or second merged retirement not where aimed");
      end else if (clears[0] - merged_events[1] != offset) begin
        fail($sformatf("clear in cycle %0d, %0d wanted", clears[0], second_at + offset));
      end else if (offset == 0) begin
        mark_reached("clear_merge", clears[0], "CLEAR_COUNTS clear and RETIRED_MERGED increment in one cycle");
      end
      check_end("AIIIII", (offset <= 0) ? 1 : 0, CTRL_RUN_MERGE);
    end

    // ------------------------------------------------------------------------
    // Tie of three after an action
    // ------------------------------------------------------------------------
    // Fingers 0, 1 and 2 on antenna 0 with energy 500 converge to 300, 301
    // and 301 with MERGE_RETIRE at 0. An add report on antenna 1 is taken,
    // and CTRL.MERGE_RETIRE set before it decides. Its assignment is an
    // action, so the round after it marks fingers 1 and 2 (finger 0 wins
    // both ties by index). Finger 1 goes first, as the lower mark standing,
    // finger 2 one full round later, and finger 0 stays.
    case_name = "tie3";
    begin_trial("tie3_action");
    tie3_setup();
    wait_until(260);
    watch_tie = 1'b1;
    offer(report_word(1'b1, 1'b1, 1000, 500, 4), at);
    write_ctrl_at(CTRL_RUN_MERGE, at + 4);
    wait_until(at + 60);
    if ((assignments.size() != 4) || (assignments[3] - 1 < at + 4)) begin
      fail("MERGE_RETIRE not set before the report decided");
    end
    check_tie_pair(1, 2, at, first);
    if ((first >= 0) && (retirements[first].marks[2:1] != 2'b11)) begin
      fail($sformatf("marks %b at the first retirement, a full round after the action", retirements[first].marks));
    end
    check_end("AIIPII", 2, CTRL_RUN_MERGE);

    // ------------------------------------------------------------------------
    // Tie of three, MERGE_RETIRE set at each phase of the monitor
    // ------------------------------------------------------------------------
    // With no action before, the first mark found is retired at once, so
    // which of fingers 1 and 2 goes first depends on the phase. Fixed: the
    // retired finger is the lowest mark standing, each retirement is one
    // finger a round apart, and both go while finger 0 stays.
    for (int phase = 0; phase < NUM_FINGERS; phase++) begin
      begin_trial($sformatf("tie3_phase%0d", phase));
      tie3_setup();
      watch_tie = 1'b1;
      write_ctrl_at(CTRL_RUN_MERGE, 300 + phase);
      wait_until(380);
      late = retirements.find(item) with (item.at > STEP_CYCLE);
      if (late.size() != 2) begin
        fail($sformatf("%0d retirements, 2 expected", late.size()));
      end else begin
        for (int i = 0; i < 2; i++) begin
          index = $clog2(late[i].fingers);
          if (!$onehot(late[i].fingers) || !late[i].merged) begin
            fail("retirement not one finger on a merged mark");
          end else if ((late[i].marks == '0) || (index != $clog2(late[i].marks & -late[i].marks))) begin
            fail($sformatf("finger %0d retired, marks %b stood", index, late[i].marks));
          end
        end
        if (late[1].at - late[0].at < NUM_FINGERS) begin
          fail("second retirement within a round of the first");
        end
        $display("trial %s: MERGE_RETIRE set in cycle %0d, finger %0d retired first", trial, 300 + phase - 1,
                 $clog2(late[0].fingers));
      end
      check_end("AIIIII", 2, CTRL_RUN_MERGE);
    end

    // ------------------------------------------------------------------------
    // Tie of three on fingers 1, 3 and 5 across the delay wrap
    // ------------------------------------------------------------------------
    // Fingers 1, 3 and 5 (energy 500) converge to 16383, 0 and 0 on antenna
    // 0, beside fingers 0, 2 and 4 on antenna 1. A retire report for finger
    // 4's tag is the action. Fingers 3 and 5 are marked, finger 3 goes first
    // and finger 5 a round later, and finger 1 stays.
    begin_trial("tie3_wrap");
    write_ctrl(CTRL_RUN);
    assign_path(1'b1, 2000, 700, 1);
    assign_path(1'b0, 16379, 500, 2);
    assign_path(1'b1, 2010, 800, 3);
    assign_path(1'b0, 16381, 500, 4);
    assign_path(1'b1, 2020, 900, 5);
    assign_path(1'b0, 1, 500, 6);
    wait_until(SETUP_DONE + 40);
    for (int f = 0; f < NUM_FINGERS; f++) begin
      activate(f);
    end
    for (int i = 0; i < 4; i++) begin
      wait_until(230 + 10 * i);
      step(1, 1);
    end
    for (int i = 0; i < 3; i++) begin
      wait_until(280 + 10 * i);
      step(3, 1);
    end
    wait_until(310);
    step(5, -1);
    wait_until(340);
    watch_tie = 1'b1;
    offer(report_word(1'b0, 1'b0, 0, 0, 5), at);
    write_ctrl_at(CTRL_RUN_MERGE, at + 4);
    wait_until(at + 60);
    index = retirement_of(4, at);
    if ((index < 0) || retirements[index].merged || (retirements[index].fingers != (NUM_FINGERS'(1) << 4))) begin
      fail("finger 4 not retired by its tag alone");
    end
    check_tie_pair(3, 5, at, first);
    check_end("AAAIII", 2, CTRL_RUN_MERGE);

    // ------------------------------------------------------------------------
    // PENDING fingers in a merged pair
    // ------------------------------------------------------------------------
    // A PENDING finger is non-idle, with the delay and energy of its
    // assignment. Finger 0 stays PENDING at 300 and finger 1 steps to 301.
    case_name = "pending";

    // PENDING j, stronger: finger 1 (100) merged by finger 0 (900)
    pending_trial("pending_j", 900, 100, 1, "PIIIII", "finger 1 not retired beside PENDING finger 0");

    // PENDING k, weaker: finger 0 (100) merged by finger 1 (900)
    pending_trial("pending_k", 100, 900, 0, "IAIIII", "PENDING finger 0 not retired beside finger 1");

    // PENDING j on a tie: finger 1 merged by finger 0, the lower index
    pending_trial("pending_tie", 500, 500, 1, "PIIIII",
                  "finger 1 not retired beside PENDING finger 0 of equal energy");

    // ------------------------------------------------------------------------
    // Eight fingers, every one busy
    // ------------------------------------------------------------------------
    // Fingers that take no part in a case sit on antenna 1 at 2000 and up,
    // ten half-chips apart. Where a trial has an action, it is the retire
    // report for finger 5's tag.
    if (NUM_FINGERS == 8) begin
      // Chain 6, 2, 7 at 300, 301 and 302 (900, 600, 300): finger 2 is the
      // lowest mark and goes first, which leaves finger 7 two half-chips
      // from finger 6, and it stays.
      case_name = "chain_banks";
      busy_trial("chain_middle_first", '{1, 1, 0, 1, 1, 1, 0, 0},
                 '{2000, 2010, 302, 2020, 2030, 2040, 300, 304}, '{700, 710, 600, 720, 730, 740, 900, 300},
                 '{0, 0, -1, 0, 0, 0, 0, -2}, 5, 0, "2", 1, "AAIAAIAA");

      // Chain 1, 7, 4 (900, 600, 300): finger 4 goes first, then finger 7,
      // and finger 1 stays alone.
      busy_trial("chain_last_first", '{1, 0, 1, 1, 0, 1, 1, 0},
                 '{2000, 300, 2010, 2020, 304, 2030, 2040, 302}, '{700, 900, 710, 720, 300, 730, 740, 600},
                 '{0, 0, 0, 0, -2, 0, 0, -1}, 5, 0, "47", 2, "AAAAIIAI");

      // Pairs 0-7 on antenna 0 and 3-4 on antenna 1, all four at 500: the
      // higher index of each pair goes, finger 4 first.
      case_name = "tie_pairs";
      busy_trial("tie_pairs", '{0, 1, 1, 1, 1, 1, 1, 0},
                 '{300, 2000, 2010, 1000, 1002, 2020, 2030, 302}, '{500, 700, 710, 500, 500, 720, 730, 500},
                 '{0, 0, 0, 0, -1, 0, 0, -1}, 5, 0, "47", 2, "AAAAIIAI");

      // Fingers 6 and 7 at 1000 and 1001 on antenna 1: finger 6 goes when
      // it is the weaker, finger 7 on a tie.
      case_name = "upper_pair";
      busy_trial("upper_pair_weaker", '{1, 1, 1, 1, 1, 1, 1, 1},
                 '{2000, 2010, 2020, 2030, 2040, 2050, 1000, 1002}, '{700, 710, 720, 730, 740, 750, 100, 900},
                 '{0, 0, 0, 0, 0, 0, 0, -1}, 5, 0, "6", 1, "AAAAAIIA");
      busy_trial("upper_pair_tie", '{1, 1, 1, 1, 1, 1, 1, 1},
                 '{2000, 2010, 2020, 2030, 2040, 2050, 1000, 1002}, '{700, 710, 720, 730, 740, 750, 500, 500},
                 '{0, 0, 0, 0, 0, 0, 0, -1}, 5, 0, "7", 1, "AAAAAIAI");

      // Four pairs across the banks, 0-4 and 2-6 on antenna 0, 1-5 and 3-7
      // on antenna 1, and no action: fingers 4, 1, 2 and 7 go, whatever the
      // phase at which MERGE_RETIRE is set.
      case_name = "all_busy";
      for (int phase = 0; phase < NUM_FINGERS; phase++) begin
        busy_trial($sformatf("all_busy_phase%0d", phase), '{0, 1, 0, 1, 0, 1, 0, 1},
                   '{300, 500, 700, 900, 302, 502, 702, 902}, '{900, 200, 300, 500, 100, 800, 700, 500},
                   '{0, 0, 0, 0, -1, -1, -1, -1}, -1, BUSY_ACTION + phase, "", 4, "AIIAIAAI");
      end

      // Each of the 28 pairs on antenna 0 at 300 and 301, beside the other
      // six fingers on antenna 1: the weaker goes, which is the lower finger
      // of the pair where the sum of the two indices is odd.
      case_name = "every_pair";
      for (int a = 0; a < 8; a++) begin
        for (int b = a + 1; b < 8; b++) begin
          bit    antennas [8];
          int    delays [8];
          int    energies [8];
          int    moves [8];
          int    weaker;
          string states;
          weaker = ((a + b) % 2 == 1) ? a : b;
          states = "";
          for (int f = 0; f < 8; f++) begin
            antennas[f] = 1'b1;
            delays[f] = 2000 + 10 * f;
            energies[f] = 700 + 10 * f;
            moves[f] = 0;
            states = {states, (f == weaker) ? "I" : "A"};
          end
          antennas[a] = 1'b0;
          antennas[b] = 1'b0;
          delays[a] = 300;
          delays[b] = 302;
          moves[b] = -1;
          energies[a] = (weaker == a) ? 100 : 900;
          energies[b] = (weaker == b) ? 100 : 900;
          busy_trial($sformatf("pair_%0d_%0d", a, b), antennas, delays, energies, moves, -1, BUSY_ACTION,
                     $sformatf("%0d", weaker), 1, states);
        end
      end
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    finish_run();
  end

  task automatic finish_run();
    string names [$] = '{"clear_merge", "merge_write", "run_fall", "tie3", "pending_j", "pending_k"};
    string cases [$] = '{"clear_merge", "merge_write", "run_fall", "tie3", "pending"};
    string busy_cases [5] = '{"chain_banks", "tie_pairs", "upper_pair", "all_busy", "every_pair"};
    int    failures = 0;
    if (NUM_FINGERS == 8) begin
      foreach (busy_cases[i]) begin
        names.push_back(busy_cases[i]);
        cases.push_back(busy_cases[i]);
      end
    end
    foreach (names[i]) begin
      if (!reached.exists(names[i])) begin
        $display("ALLOCATOR FAIL %s not reached", names[i]);
        failures++;
      end
    end
    foreach (cases[i]) begin
      if (errors.exists(cases[i])) begin
        $display("ALLOCATOR FAIL %s: %0d checks failed", cases[i], errors[cases[i]]);
        failures++;
      end
    end
    if (failures != 0) begin
      $fatal(1, "allocator merge cases failed");
    end
    $display("ALLOCATOR PASS");
    $finish;
  endtask

endmodule
