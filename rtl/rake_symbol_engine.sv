// ============================================================================
// rake_symbol_engine.sv    Pilot filter, weight and data compensation
// ============================================================================

module rake_symbol_engine #(
  parameter int NUM_FINGERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      slot_phase,
  input  logic                      clear_all,
  input  logic [2:0]                alpha,
  input  logic [4:0]                comp_shift,

  input  logic [NUM_FINGERS-1:0]    dump_pending,
  input  logic [NUM_FINGERS-1:0]    dump_first,
  input  logic [NUM_FINGERS*7-1:0]  dump_symbol,
  input  logic [NUM_FINGERS*14-1:0] dump_pilot_i,
  input  logic [NUM_FINGERS*14-1:0] dump_pilot_q,
  input  logic [NUM_FINGERS*56-1:0] dump_data_i,
  input  logic [NUM_FINGERS*56-1:0] dump_data_q,
  output logic [NUM_FINGERS-1:0]    engine_take,

  output logic [NUM_FINGERS-1:0]    ram_write,
  output logic [8:0]                ram_write_addr,
  output logic [31:0]               ram_write_data,

  output logic                      slot_set_valid,
  output logic [3:0]                slot_set_finger,
  output logic [6:0]                slot_set_symbol
);

  localparam int INDEX_WIDTH = (NUM_FINGERS > 1) ? $clog2(NUM_FINGERS) : 1;

  // --------------------------------------------------------------------------
  // Arithmetic functions
  // --------------------------------------------------------------------------
  function automatic logic [15:0] magnitude17(input logic signed [16:0] value);
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [16:0] negated;
    /* verilator lint_on UNUSEDSIGNAL */
    negated = -value;
    return value[16] ? negated[15:0] : value[15:0];
  endfunction

  function automatic logic [15:0] magnitude16(input logic signed [15:0] value);
    logic signed [15:0] negated;
    negated = -value;
    return value[15] ? negated : value;
  endfunction

  function automatic logic [11:0] saturate12(input logic signed [30:0] value);
    logic fits;
    fits = (&value[30:11]) | ~(|value[30:11]);
    if (fits) begin
      return value[11:0];
    end
    return value[30] ? 12'h800 : 12'h7FF;
  endfunction

  // ==========================================================================
  // Front end: finger selection, pilot filter, noise and weight
  // ==========================================================================
  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_DIFF,
    FRONT_FILTER,
    FRONT_NOISE,
    FRONT_SCALE,
    FRONT_DIVIDE,
    FRONT_HOLD
  } front_state_t;

  front_state_t           front_state;
  logic [1:0]             divide_count;
  logic [INDEX_WIDTH-1:0] front_finger;

  logic                   back_ready;
  logic                   handoff;

  // --------------------------------------------------------------------------
  // Pending dump selection, lowest index first
  // --------------------------------------------------------------------------
  logic [NUM_FINGERS-1:0] candidates;
  logic                   candidate_found;
  logic [INDEX_WIDTH-1:0] candidate_index;
  logic                   select_next;

  always_comb begin
    candidates = dump_pending & ~engine_take;
    if (front_state == FRONT_HOLD) begin
      candidates[front_finger] = 1'b0;
    end
  end

  always_comb begin
    candidate_found = 1'b0;
    candidate_index = '0;
    for (int f = NUM_FINGERS - 1; f >= 0; f--) begin
      if (candidates[f]) begin
        candidate_found = 1'b1;
        candidate_index = INDEX_WIDTH'(f);
      end
    end
  end

  assign select_next = candidate_found && !clear_all && ((front_state == FRONT_IDLE) || handoff);

  // --------------------------------------------------------------------------
  // Front control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state  <= FRONT_IDLE;
      divide_count <= '0;
      front_finger <= '0;
    end else if (clear_all) begin
      front_state  <= FRONT_IDLE;
      divide_count <= '0;
    end else begin
      case (front_state)
        FRONT_IDLE: begin
          if (select_next) begin
            front_state <= FRONT_DIFF;
          end
        end
        FRONT_DIFF: begin
          front_state <= FRONT_FILTER;
        end
        FRONT_FILTER: begin
          front_state <= FRONT_NOISE;
        end
        FRONT_NOISE: begin
          front_state <= FRONT_SCALE;
        end
        FRONT_SCALE: begin
          front_state <= FRONT_DIVIDE;
        end
        FRONT_DIVIDE: begin
          divide_count <= divide_count + 2'd1;
          if (divide_count == 2'd3) begin
            front_state <= FRONT_HOLD;
          end
        end
        FRONT_HOLD: begin
          if (select_next) begin
            front_state <= FRONT_DIFF;
          end else if (handoff) begin
            front_state <= FRONT_IDLE;
          end
        end
        default: begin
          front_state <= FRONT_IDLE;
        end
      endcase

      if (select_next) begin
        front_finger <= candidate_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Filter state per finger
  // --------------------------------------------------------------------------
  logic signed [15:0] filter_i [NUM_FINGERS];
  logic signed [15:0] filter_q [NUM_FINGERS];
  logic        [16:0] noise    [NUM_FINGERS];

  // Per-finger state and dumps padded to a power of two, so that no index
  // reads past the last finger
  localparam int INDEX_RANGE = 1 << INDEX_WIDTH;

  logic signed [15:0]       filter_all_i [INDEX_RANGE];
  logic signed [15:0]       filter_all_q [INDEX_RANGE];
  logic        [16:0]       noise_all    [INDEX_RANGE];
  logic [INDEX_RANGE*56-1:0] data_all_i;
  logic [INDEX_RANGE*56-1:0] data_all_q;

  assign data_all_i = (INDEX_RANGE*56)'(dump_data_i);
  assign data_all_q = (INDEX_RANGE*56)'(dump_data_q);

  for (genvar e = 0; e < INDEX_RANGE; e++) begin : g_padded
    if (e < NUM_FINGERS) begin : g_finger
      assign filter_all_i[e] = filter_i[e];
      assign filter_all_q[e] = filter_q[e];
      assign noise_all[e]    = noise[e];
    end else begin : g_none
      assign filter_all_i[e] = '0;
      assign filter_all_q[e] = '0;
      assign noise_all[e]    = '0;
    end
  end

  logic signed [15:0] new_filter_i;
  logic signed [15:0] new_filter_q;
  logic        [16:0] new_noise;
  logic               state_write;

  assign state_write = (front_state == FRONT_DIVIDE) && (divide_count == 2'd0);

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_state
    logic state_clk;

    rake_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (state_write && (front_finger == INDEX_WIDTH'(f))),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    logic signed [15:0] stored_i;
    logic signed [15:0] stored_q;
    logic        [16:0] stored_noise;

    always_ff @(posedge state_clk) begin
      stored_i     <= new_filter_i;
      stored_q     <= new_filter_q;
      stored_noise <= new_noise;
    end

    assign filter_i[f] = stored_i;
    assign filter_q[f] = stored_q;
    assign noise[f]    = stored_noise;
  end

  // --------------------------------------------------------------------------
  // Front datapath
  // --------------------------------------------------------------------------
  logic               front_clk;
  logic               front_enable;

  logic signed [13:0] pilot_i;
  logic signed [13:0] pilot_q;
  logic               first;
  logic        [6:0]  front_symbol;
  logic signed [15:0] old_filter_i;
  logic signed [15:0] old_filter_q;
  logic        [16:0] old_noise;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [17:0] noise_delta;
  logic        [16:0] strength;
  logic        [16:0] noise_sum;
  logic        [20:0] remainder;
  logic        [22:0] divisor_single;
  logic        [24:0] divisor_triple;
  logic        [5:0]  quotient;
  logic               saturate;
  logic        [7:0]  weight;

  logic signed [15:0] pilot4_i;
  logic signed [15:0] pilot4_q;
  logic        [16:0] filter_strength;
  logic signed [17:0] noise_step;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] noise_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [16:0] noise_update;
  logic        [16:0] divisor;

  assign front_enable = (front_state != FRONT_IDLE) || select_next;

  rake_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (front_enable),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  assign pilot4_i = {pilot_i, 2'b00};
  assign pilot4_q = {pilot_q, 2'b00};

  // The noise update cannot go below zero, because the shift rounds toward
  // minus infinity, so no clamp is built.
  always_comb begin
    filter_strength = 17'(magnitude16(new_filter_i)) + 17'(magnitude16(new_filter_q));
    noise_step      = noise_delta >>> alpha;
    noise_next      = $signed({1'b0, old_noise}) + noise_step;
    noise_update    = first ? (strength >> 3) : noise_sum;
    divisor         = (noise_update == '0) ? 17'd1 : noise_update;
  end

  // --------------------------------------------------------------------------
  // Weight divider, two quotient bits per cycle
  // --------------------------------------------------------------------------
  // The three multiples of the divisor are tried side by side. The divisor
  // starts six places up and moves down by two each cycle, so its multiples
  // stay exact. Without an overflow the remainder is below four times the
  // divisor, and the largest multiple that fits gives both quotient bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] trial_one;
  logic [25:0] trial_two;
  logic [25:0] trial_three;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit;
  logic [20:0] remainder_next;
  logic        quotient_overflow;

  always_comb begin
    trial_one   = 26'(remainder) - 26'(divisor_single);
    trial_two   = 26'(remainder) - 26'({divisor_single, 1'b0});
    trial_three = 26'(remainder) - 26'(divisor_triple);
    if (!trial_three[25]) begin
      digit          = 2'd3;
      remainder_next = trial_three[20:0];
    end
    else if (!trial_two[25]) begin
      digit          = 2'd2;
      remainder_next = trial_two[20:0];
    end
    else if (!trial_one[25]) begin
      digit          = 2'd1;
      remainder_next = trial_one[20:0];
    end
    else begin
      digit          = 2'd0;
      remainder_next = remainder;
    end
    quotient_overflow = 26'(remainder) >= 26'({divisor_single, 2'b0});
  end

  always_ff @(posedge front_clk) begin
    case (front_state)
      FRONT_DIFF: begin
        old_filter_i <= filter_all_i[front_finger];
        old_filter_q <= filter_all_q[front_finger];
        old_noise    <= noise_all[front_finger];
        difference_i <= pilot4_i - filter_all_i[front_finger];
        difference_q <= pilot4_q - filter_all_q[front_finger];
      end
      FRONT_FILTER: begin
        new_filter_i <= first ? pilot4_i : old_filter_i + 16'(difference_i >>> alpha);
        new_filter_q <= first ? pilot4_q : old_filter_q + 16'(difference_q >>> alpha);
        noise_delta  <= $signed({1'b0, 17'(magnitude17(difference_i)) + 17'(magnitude17(difference_q))}) - $signed({1'b0, old_noise});
      end
      FRONT_NOISE: begin
        strength  <= filter_strength;
        noise_sum <= noise_next[16:0];
      end
      FRONT_SCALE: begin
        new_noise      <= noise_update;
        remainder      <= {strength, 4'b0};
        divisor_single <= {divisor, 6'b0};
        divisor_triple <= 25'({divisor, 6'b0}) + 25'({divisor, 7'b0});
      end
      FRONT_DIVIDE: begin
        remainder      <= remainder_next;
        divisor_single <= divisor_single >> 2;
        divisor_triple <= divisor_triple >> 2;
        quotient       <= {quotient[3:0], digit};
        if (divide_count == 2'd0) begin
          saturate <= quotient_overflow;
        end
        if (divide_count == 2'd3) begin
          weight <= saturate ? 8'hFF : {quotient, digit};
        end
      end
      default: begin
      end
    endcase

    if (select_next) begin
      pilot_i      <= dump_pilot_i[candidate_index*14 +: 14];
      pilot_q      <= dump_pilot_q[candidate_index*14 +: 14];
      first        <= dump_first[candidate_index];
      front_symbol <= dump_symbol[candidate_index*7 +: 7];
    end
  end

  // ==========================================================================
  // Back end: compensation and deskew writes
  // ==========================================================================
  logic                   back_busy;
  logic [2:0]             back_count;
  logic                   issue;

  assign back_ready = !back_busy || (back_count == 3'd7);
  assign handoff    = (front_state == FRONT_HOLD) && back_ready && !clear_all;

  // The first slot waits for slot_phase high, so every write leaves four
  // cycles later in a cycle with slot_phase low.
  assign issue = back_busy && ((back_count != 3'd0) || slot_phase) && !clear_all;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_busy  <= 1'b0;
      back_count <= '0;
    end else if (clear_all) begin
      back_busy  <= 1'b0;
      back_count <= '0;
    end else begin
      if (issue) begin
        back_count <= back_count + 3'd1;
      end
      if (handoff) begin
        back_busy <= 1'b1;
      end else if (issue && (back_count == 3'd7)) begin
        back_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operand bank, loaded from the finger on take
  // --------------------------------------------------------------------------
  logic                   bank_clk;
  logic [INDEX_WIDTH-1:0] bank_finger;
  logic [6:0]             bank_symbol;
  logic [7:0]             bank_weight;
  logic signed [15:0]     bank_filter_i;
  logic signed [15:0]     bank_filter_q;
  logic [55:0]            bank_data_i;
  logic [55:0]            bank_data_q;

  rake_clock_gate u_bank_gate (
    .clk       (clk),
    .enable    (handoff),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_finger   <= front_finger;
    bank_symbol   <= front_symbol;
    bank_weight   <= weight;
    bank_filter_i <= new_filter_i;
    bank_filter_q <= new_filter_q;
    bank_data_i   <= data_all_i[front_finger*56 +: 56];
    bank_data_q   <= data_all_q[front_finger*56 +: 56];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_take <= '0;
    end else if (clear_all) begin
      // Pending dumps are taken and dropped, because an ADC break retires
      // every finger.
      engine_take <= dump_pending & ~engine_take;
    end else begin
      engine_take <= '0;
      if (handoff) begin
        engine_take[front_finger] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Compensation pipeline
  // --------------------------------------------------------------------------
  logic                   pipe_clk;
  logic                   pipe_enable;
  logic                   operand_valid;
  logic                   product_valid;
  logic                   sum_valid;

  logic signed [13:0]     operand_a1;
  logic signed [13:0]     operand_a2;
  logic signed [15:0]     operand_b1;
  logic signed [15:0]     operand_b2;
  logic signed [29:0]     product_1;
  logic signed [29:0]     product_2;
  logic signed [30:0]     sum;
  logic signed [30:0]     sum_scaled;
  logic [11:0]            in_phase;

  logic                   operand_half;
  logic                   product_half;
  logic                   sum_half;
  logic                   operand_last;
  logic                   product_last;
  logic                   sum_last;
  logic [1:0]             operand_code;
  logic [1:0]             product_code;
  logic [1:0]             sum_code;
  logic [INDEX_WIDTH-1:0] operand_finger;
  logic [INDEX_WIDTH-1:0] product_finger;
  logic [INDEX_WIDTH-1:0] sum_finger;
  logic [6:0]             operand_symbol;
  logic [6:0]             product_symbol;
  logic [6:0]             sum_symbol;
  logic [7:0]             operand_weight;
  logic [7:0]             product_weight;
  logic [7:0]             sum_weight;

  logic [1:0]             issue_code;
  logic                   issue_half;
  logic [13:0]            issue_data_i;
  logic [13:0]            issue_data_q;

  assign issue_code   = back_count[2:1];
  assign issue_half   = back_count[0];
  assign issue_data_i = bank_data_i[issue_code*14 +: 14];
  assign issue_data_q = bank_data_q[issue_code*14 +: 14];

  assign pipe_enable = issue || operand_valid || product_valid || sum_valid;

  rake_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else if (clear_all) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
      sum_valid     <= product_valid;
    end
  end

  // zI = DI*PI + DQ*PQ on the first slot of a code, zQ = DQ*PI - DI*PQ on the second
  always_ff @(posedge pipe_clk) begin
    operand_a1     <= issue_half ? issue_data_q : issue_data_i;
    operand_a2     <= issue_half ? issue_data_i : issue_data_q;
    operand_b1     <= bank_filter_i;
    operand_b2     <= bank_filter_q;
    operand_half   <= issue_half;
    operand_last   <= back_count == 3'd7;
    operand_code   <= issue_code;
    operand_finger <= bank_finger;
    operand_symbol <= bank_symbol;
    operand_weight <= bank_weight;

    product_1      <= operand_a1 * operand_b1;
    product_2      <= operand_a2 * operand_b2;
    product_half   <= operand_half;
    product_last   <= operand_last;
    product_code   <= operand_code;
    product_finger <= operand_finger;
    product_symbol <= operand_symbol;
    product_weight <= operand_weight;

    sum            <= product_half ? product_1 - product_2 : product_1 + product_2;
    sum_half       <= product_half;
    sum_last       <= product_last;
    sum_code       <= product_code;
    sum_finger     <= product_finger;
    sum_symbol     <= product_symbol;
    sum_weight     <= product_weight;
  end

  // --------------------------------------------------------------------------
  // Scaling, write word and slot valid
  // --------------------------------------------------------------------------
  assign sum_scaled = sum >>> comp_shift;

  always_ff @(posedge pipe_clk) begin
    if (sum_valid && !sum_half) begin
      in_phase <= saturate12(sum_scaled);
    end
    if (sum_valid && sum_half) begin
      ram_write_data <= {in_phase, saturate12(sum_scaled), sum_weight};
      ram_write_addr <= {sum_code, sum_symbol};
    end
  end

  logic write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write       <= '0;
      write_last      <= 1'b0;
      slot_set_valid  <= 1'b0;
      slot_set_finger <= '0;
      slot_set_symbol <= '0;
    end else if (clear_all) begin
      ram_write       <= '0;
      write_last      <= 1'b0;
      slot_set_valid  <= 1'b0;
    end else begin
      ram_write  <= '0;
      write_last <= 1'b0;
      if (sum_valid && sum_half) begin
        ram_write[sum_finger] <= 1'b1;
        write_last            <= sum_last;
        slot_set_finger       <= 4'(sum_finger);
        slot_set_symbol       <= sum_symbol;
      end
      slot_set_valid <= write_last;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) (|ram_write) |-> !slot_phase)
    else $error("deskew write outside its slot");

  // Every dump must reach its slot valid bit within 100 cycles, counted
  // from the rise of dump_pending.
  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_bound
    logic       pending_before;
    logic       outstanding;
    logic [7:0] waited;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_before <= 1'b0;
        outstanding    <= 1'b0;
        waited         <= '0;
      end else begin
        pending_before <= dump_pending[f];
        if (clear_all || (slot_set_valid && (slot_set_finger == 4'(f)))) begin
          outstanding <= 1'b0;
        end else if (dump_pending[f] && !pending_before) begin
          outstanding <= 1'b1;
          waited      <= '0;
        end else if (outstanding) begin
          waited <= waited + 8'd1;
        end
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(outstanding && (waited == 8'd100)))
      else $error("finger %0d not served within 100 cycles", f);
  end

endmodule
