// ============================================================================
// rake_allocator.sv    Finger assignment from searcher reports
// ============================================================================

module rake_allocator
  import rake_pkg::*;
#(
  parameter int NUM_FINGERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      run,
  input  logic                      clear_all,
  input  logic [13:0]               combine_delay,

  // searcher reports
  input  logic                      srch_valid,
  output logic                      srch_ready,
  input  logic [31:0]               srch_data,

  // finger status
  input  logic [NUM_FINGERS*2-1:0]  finger_state,
  input  logic [NUM_FINGERS*4-1:0]  finger_tag,
  input  logic [NUM_FINGERS-1:0]    finger_antenna,
  input  logic [NUM_FINGERS*14-1:0] finger_delay,

  // finger control
  output logic [NUM_FINGERS-1:0]    assign_valid,
  output logic                      assign_antenna,
  output logic [13:0]               assign_delay,
  output logic [3:0]                assign_tag,
  output logic [NUM_FINGERS-1:0]    retire,

  // events
  output logic                      refused_window,
  output logic                      refused_busy,
  output logic                      duplicate,
  output logic                      unknown_tag,
  output logic                      replaced,
  output logic                      retired_window
);

  localparam int INDEX_WIDTH = $clog2(NUM_FINGERS);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(NUM_FINGERS - 1);

  // An action reaches the monitor through the finger's command register, the
  // finger status and three monitor stages, so judgements count only once
  // this many cycles have passed since it.
  localparam logic [2:0] SETTLE_CYCLES = 3'd5;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SCAN,
    STATE_DRAIN,
    STATE_DECIDE
  } state_t;

  state_t                   state;
  logic [2:0]               settle;

  // report fields
  logic                     report_add;
  logic                     report_antenna;
  logic [13:0]              report_delay;
  logic [13:0]              report_delay_above;
  logic [13:0]              report_delay_below;
  logic [11:0]              report_energy;
  logic [3:0]               report_tag;
  logic [13:0]              report_distance;

  // finger under scan, registered
  logic [INDEX_WIDTH-1:0]   scan_index;
  logic                     picked_valid;
  logic [INDEX_WIDTH-1:0]   picked_index;
  logic                     picked_busy;
  logic [3:0]               picked_tag;
  logic                     picked_antenna;
  logic [13:0]              picked_delay;
  logic [11:0]              picked_energy;
  logic                     picked_near;

  // scan results
  logic                     in_window;
  logic                     duplicate_found;
  logic [NUM_FINGERS-1:0]   tag_mask;
  logic                     idle_found;
  logic [INDEX_WIDTH-1:0]   idle_index;
  logic                     lowest_found;
  logic [INDEX_WIDTH-1:0]   lowest_index;
  logic [11:0]              lowest_energy;

  // stored energy of each assignment
  logic [11:0]              energy [NUM_FINGERS];

  // Finger fields padded to a power of two, so that no index reads past
  // the last finger
  localparam int INDEX_RANGE = 1 << INDEX_WIDTH;

  logic [INDEX_RANGE*2-1:0]  state_all;
  logic [INDEX_RANGE*14-1:0] delay_all;
  logic [INDEX_RANGE*4-1:0]  tag_all;
  logic [INDEX_RANGE-1:0]    antenna_all;
  logic [11:0]               energy_all [INDEX_RANGE];

  assign state_all   = (INDEX_RANGE*2)'(finger_state);
  assign delay_all   = (INDEX_RANGE*14)'(finger_delay);
  assign tag_all     = (INDEX_RANGE*4)'(finger_tag);
  assign antenna_all = INDEX_RANGE'(finger_antenna);

  for (genvar e = 0; e < INDEX_RANGE; e++) begin : g_energy
    if (e < NUM_FINGERS) begin : g_finger
      assign energy_all[e] = energy[e];
    end else begin : g_none
      assign energy_all[e] = '0;
    end
  end

  // window monitor
  logic [INDEX_WIDTH-1:0]   monitor_index;
  logic [INDEX_WIDTH-1:0]   monitor_picked;
  logic                     monitor_picked_busy;
  logic [13:0]              monitor_delay;
  logic [INDEX_WIDTH-1:0]   monitor_measured;
  logic                     monitor_measured_busy;
  logic [13:0]              monitor_distance;
  logic                     judge_valid;
  logic                     judge_outside;
  logic [NUM_FINGERS-1:0]   outside;
  logic [INDEX_WIDTH:0]     judged;
  logic                     round_done;
  logic [INDEX_WIDTH-1:0]   outside_index;

  logic                     accept;
  logic                     halt;
  logic                     window_retire;
  logic                     action;

  // --------------------------------------------------------------------------
  // Report comparisons
  // --------------------------------------------------------------------------
  // The delay is compared with its neighbours by equality only, so the scan
  // needs no subtraction.
  assign picked_near = (picked_delay == report_delay) ||
                       (picked_delay == report_delay_above) ||
                       (picked_delay == report_delay_below);

  assign halt   = clear_all || !run;
  assign accept = srch_valid && srch_ready;

  // --------------------------------------------------------------------------
  // Combine delay
  // --------------------------------------------------------------------------
  // A local copy keeps the register file's output off the window
  // subtractions, which then start at a register beside them.
  logic [13:0] window_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_delay <= COMBINE_DELAY_RESET;
    end else begin
      window_delay <= combine_delay;
    end
  end

  // --------------------------------------------------------------------------
  // Window monitor, one finger per cycle in three stages
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      monitor_index         <= '0;
      monitor_picked        <= '0;
      monitor_picked_busy   <= 1'b0;
      monitor_delay         <= 14'd0;
      monitor_measured      <= '0;
      monitor_measured_busy <= 1'b0;
      monitor_distance      <= 14'd0;
    end else begin
      monitor_index <= (monitor_index == LAST_INDEX) ? '0 : monitor_index + 1'b1;

      // select
      monitor_picked      <= monitor_index;
      monitor_picked_busy <= (state_all[monitor_index*2 +: 2] != FINGER_IDLE);
      monitor_delay       <= delay_all[monitor_index*14 +: 14];

      // measure
      monitor_measured      <= monitor_picked;
      monitor_measured_busy <= monitor_picked_busy;
      monitor_distance      <= window_delay - monitor_delay;
    end
  end

  // judge, on samples taken after the last action only
  assign judge_valid   = (settle <= 3'd1);
  assign judge_outside = monitor_measured_busy && ((monitor_distance < WINDOW_LOW) || (monitor_distance > WINDOW_HIGH));
  assign round_done    = (judged == (INDEX_WIDTH+1)'(NUM_FINGERS));

  // Every action voids the findings. Reports wait for a full round of
  // judgements after it, so a busy searcher cannot starve the monitor.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outside <= '0;
      judged  <= '0;
    end else if (action) begin
      outside <= '0;
      judged  <= '0;
    end else if (judge_valid) begin
      outside[monitor_measured] <= judge_outside;
      if (!round_done) begin
        judged <= judged + 1'b1;
      end
    end
  end

  always_comb begin
    outside_index = '0;
    for (int f = NUM_FINGERS - 1; f >= 0; f--) begin
      if (outside[f]) begin
        outside_index = INDEX_WIDTH'(f);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_add     <= 1'b0;
      report_antenna <= 1'b0;
      report_delay   <= 14'd0;
      report_energy  <= 12'd0;
      report_tag     <= 4'd0;
    end else if (accept) begin
      report_add     <= srch_data[31];
      report_antenna <= srch_data[30];
      report_delay   <= srch_data[29:16];
      report_energy  <= srch_data[15:4];
      report_tag     <= srch_data[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_delay_above <= 14'd0;
      report_delay_below <= 14'd0;
      report_distance    <= 14'd0;
    end else begin
      report_delay_above <= report_delay + 14'd1;
      report_delay_below <= report_delay - 14'd1;
      report_distance    <= window_delay - report_delay;
    end
  end

  // Shared assignment fields, stable until the next report. They are copies
  // of the report register, so that the wires to the fingers and the local
  // comparisons have drivers of their own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_antenna <= 1'b0;
      assign_delay   <= 14'd0;
      assign_tag     <= 4'd0;
    end else if (accept) begin
      assign_antenna <= srch_data[30];
      assign_delay   <= srch_data[29:16];
      assign_tag     <= srch_data[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Scan over the fingers, selection then comparison
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index     <= '0;
      picked_valid   <= 1'b0;
      picked_index   <= '0;
      picked_busy    <= 1'b0;
      picked_tag     <= 4'd0;
      picked_antenna <= 1'b0;
      picked_delay   <= 14'd0;
      picked_energy  <= 12'd0;
    end else begin
      picked_valid <= (state == STATE_SCAN);
      if (state == STATE_IDLE) begin
        scan_index <= '0;
      end else if (state == STATE_SCAN) begin
        scan_index     <= scan_index + 1'b1;
        picked_index   <= scan_index;
        picked_busy    <= (state_all[scan_index*2 +: 2] != FINGER_IDLE);
        picked_tag     <= tag_all[scan_index*4 +: 4];
        picked_antenna <= antenna_all[scan_index];
        picked_delay   <= delay_all[scan_index*14 +: 14];
        picked_energy  <= energy_all[scan_index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_window       <= 1'b0;
      duplicate_found <= 1'b0;
      tag_mask        <= '0;
      idle_found      <= 1'b0;
      idle_index      <= '0;
      lowest_found    <= 1'b0;
      lowest_index    <= '0;
      lowest_energy   <= 12'd0;
    end else if (state == STATE_IDLE) begin
      duplicate_found <= 1'b0;
      tag_mask        <= '0;
      idle_found      <= 1'b0;
      lowest_found    <= 1'b0;
    end else if (picked_valid) begin
      in_window <= (report_distance >= WINDOW_LOW) && (report_distance <= WINDOW_HIGH);

      if (picked_busy && (picked_tag == report_tag)) begin
        tag_mask[picked_index] <= 1'b1;
        duplicate_found        <= 1'b1;
      end

      if (picked_busy && (picked_antenna == report_antenna) && picked_near) begin
        duplicate_found <= 1'b1;
      end

      if (!picked_busy && !idle_found) begin
        idle_found <= 1'b1;
        idle_index <= picked_index;
      end

      // Strictly lower energy only, so the lowest index wins a tie
      if (picked_busy && (!lowest_found || (picked_energy < lowest_energy))) begin
        lowest_found  <= 1'b1;
        lowest_index  <= picked_index;
        lowest_energy <= picked_energy;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  // Neither term looks at the searcher port: while srch_ready is high no
  // finding is pending, and a halt retires every finger in any case.
  assign window_retire = (state == STATE_IDLE) && !halt && round_done && (outside != '0);
  assign action        = (state == STATE_DECIDE) || ((state == STATE_IDLE) && halt) || window_retire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      settle         <= 3'd0;
      srch_ready     <= 1'b0;
      assign_valid   <= '0;
      retire         <= '0;
      refused_window <= 1'b0;
      refused_busy   <= 1'b0;
      duplicate      <= 1'b0;
      unknown_tag    <= 1'b0;
      replaced       <= 1'b0;
      retired_window <= 1'b0;
    end else begin
      assign_valid   <= '0;
      retire         <= '0;
      refused_window <= 1'b0;
      refused_busy   <= 1'b0;
      duplicate      <= 1'b0;
      unknown_tag    <= 1'b0;
      replaced       <= 1'b0;
      retired_window <= 1'b0;

      if (action) begin
        settle <= SETTLE_CYCLES;
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end

      case (state)
        STATE_IDLE: begin
          if (accept) begin
            state <= STATE_SCAN;
          end

          if (halt) begin
            retire <= '1;
          end else if (window_retire) begin
            retire[outside_index] <= 1'b1;
            retired_window        <= 1'b1;
          end
        end

        STATE_SCAN: begin
          if (scan_index == LAST_INDEX) begin
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          state <= STATE_DECIDE;
        end

        default: begin
          state <= STATE_IDLE;
          if (halt) begin
            // a report caught by a break or by RUN falling is dropped
            retire <= '1;
          end else if (report_add) begin
            if (!in_window) begin
              refused_window <= 1'b1;
            end else if (duplicate_found) begin
              duplicate <= 1'b1;
            end else if (idle_found) begin
              assign_valid[idle_index] <= 1'b1;
            end else if (report_energy > lowest_energy) begin
              assign_valid[lowest_index] <= 1'b1;
              replaced                   <= 1'b1;
            end else begin
              refused_busy <= 1'b1;
            end
          end else if (tag_mask != '0) begin
            retire <= tag_mask;
          end else begin
            unknown_tag <= 1'b1;
          end
        end
      endcase

      // Ready only in an idle allocator of a running core, after a full
      // round of judgements that found every finger inside the window
      srch_ready <= !halt && (state == STATE_IDLE) && !accept && !action &&
                    round_done && (outside == '0) && !(judge_valid && judge_outside);
    end
  end

  // --------------------------------------------------------------------------
  // Stored energy
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < NUM_FINGERS; f++) begin
        energy[f] <= 12'd0;
      end
    end else begin
      for (int f = 0; f < NUM_FINGERS; f++) begin
        if (assign_valid[f]) begin
          energy[f] <= report_energy;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_one_assignment : assert property (
    @(posedge clk) disable iff (!rst_n)
    $onehot0(assign_valid)
  );

  a_ready_when_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    srch_ready |-> (state == STATE_IDLE)
  );

endmodule
