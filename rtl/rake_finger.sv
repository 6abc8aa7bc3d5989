// ============================================================================
// rake_finger.sv    Rake finger with carrier and code tracking
// ============================================================================

module rake_finger
  import rake_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // sample broadcast
  input  logic        sample_valid,
  input  logic [23:0] sample,
  input  logic [13:0] next_timeline,

  // allocator
  input  logic        assign_valid,
  input  logic        assign_antenna,
  input  logic [13:0] assign_delay,
  input  logic [3:0]  assign_tag,
  input  logic        retire,

  // configuration
  input  logic [23:0] code_walsh,
  input  logic [9:0]  scramble_seed,
  input  logic [3:0]  carrier_kp,
  input  logic [3:0]  carrier_ki,
  input  logic [15:0] code_loop_threshold,
  input  logic [15:0] lock_threshold,

  // status
  output logic [1:0]  state,
  output logic        antenna,
  output logic [3:0]  tag,
  output logic [13:0] delay,
  output logic        locked,

  // dump to symbol engine
  input  logic        engine_take,
  output logic        dump_pending,
  output logic        dump_first,
  output logic [6:0]  dump_symbol,
  output logic [13:0] dump_pilot_i,
  output logic [13:0] dump_pilot_q,
  output logic [55:0] dump_data_i,
  output logic [55:0] dump_data_q
);

  logic        finger_clk;
  logic        dump_clk;
  logic        pilot_dump_clk;
  logic        finger_enable;
  logic        cancel;

  // --------------------------------------------------------------------------
  // Allocator commands
  // --------------------------------------------------------------------------
  // Commands and their fields are registered here, one cycle after the
  // allocator, so that the wide decode stays off the wires across the die.
  logic        assign_command;
  logic        retire_command;
  logic        command_antenna;
  logic [13:0] command_delay;
  logic [3:0]  command_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_command <= 1'b0;
      retire_command <= 1'b0;
    end
    else begin
      assign_command <= assign_valid;
      retire_command <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (assign_valid) begin
      command_antenna <= assign_antenna;
      command_delay   <= assign_delay;
      command_tag     <= assign_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  // The finger clock also runs while a dump waits for the engine, so that
  // engine_take can clear dump_pending after a retire.
  assign finger_enable = (state != FINGER_IDLE) || assign_command || dump_pending;

  rake_clock_gate u_finger_gate (
    .clk       (clk),
    .enable    (finger_enable),
    .scan_en   (scan_en),
    .gated_clk (finger_clk)
  );

  logic dump_load;

  rake_clock_gate u_dump_gate (
    .clk       (clk),
    .enable    (dump_load),
    .scan_en   (scan_en),
    .gated_clk (dump_clk)
  );

  // The pilot dump registers have a gate of their own, so that the layout
  // can tap this gate earlier in the clock tree for the dump_early group.
  rake_clock_gate u_pilot_dump_gate (
    .clk       (clk),
    .enable    (dump_load),
    .scan_en   (scan_en),
    .gated_clk (pilot_dump_clk)
  );

  // An assign or a retire stops every stage in flight, so nothing of the old
  // path reaches the dump registers or the loops from that edge on.
  assign cancel = assign_command || retire_command;

  // --------------------------------------------------------------------------
  // Configuration copies
  // --------------------------------------------------------------------------
  // The shared configuration is copied into every finger, so that each
  // register file output drives six loads and no logic. A write takes effect
  // one cycle later.
  logic [23:0] config_walsh;
  logic [9:0]  config_seed;
  logic [3:0]  config_kp;
  logic [3:0]  config_ki;
  logic [15:0] config_code_threshold;
  logic [15:0] config_lock_threshold;

  always_ff @(posedge finger_clk) begin
    config_walsh          <= code_walsh;
    config_seed           <= scramble_seed;
    config_kp             <= carrier_kp;
    config_ki             <= carrier_ki;
    config_code_threshold <= code_loop_threshold;
    config_lock_threshold <= lock_threshold;
  end

  // --------------------------------------------------------------------------
  // Sample selection, edge k
  // --------------------------------------------------------------------------
  logic [13:0] pos;
  logic        start_symbol;
  logic        take_sample;
  logic        ignore_next;
  logic        apply_skip;
  logic        apply_repeat;

  assign start_symbol = (state == FINGER_PENDING) && (pos[6:0] == 7'd0);
  assign take_sample  = sample_valid && !cancel && (start_symbol || ((state == FINGER_ACTIVE) && !ignore_next));

  always_ff @(posedge finger_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FINGER_IDLE;
    end
    else if (assign_command) begin
      state <= FINGER_PENDING;
    end
    else if (retire_command) begin
      state <= FINGER_IDLE;
    end
    else if (sample_valid && start_symbol) begin
      state <= FINGER_ACTIVE;
    end
  end

  always_ff @(posedge finger_clk or negedge rst_n) begin
    if (!rst_n) begin
      antenna <= 1'b0;
      tag     <= '0;
    end
    else if (assign_command) begin
      antenna <= command_antenna;
      tag     <= command_tag;
    end
  end

  // Tracked delay
  logic [13:0] delay_next;

  always_comb begin
    if (assign_command) begin
      delay_next = command_delay;
    end
    else if (apply_skip) begin
      delay_next = delay - 14'd1;
    end
    else if (apply_repeat) begin
      delay_next = delay + 14'd1;
    end
    else begin
      delay_next = delay;
    end
  end

  always_ff @(posedge finger_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end
    else begin
      delay <= delay_next;
    end
  end

  // The next pop carries next_timeline, so the position of that sample is
  // formed one edge ahead, from the delay that holds after the edge. The
  // broadcast timeline then reaches no logic in the sample cycle.
  always_ff @(posedge finger_clk) begin
    pos <= next_timeline - delay_next;
  end

  // A repeat moves the delay up by one, so the next sample has the same
  // position as the last one and is dropped.
  always_ff @(posedge finger_clk or negedge rst_n) begin
    if (!rst_n) begin
      ignore_next <= 1'b0;
    end
    else if (assign_command) begin
      ignore_next <= 1'b0;
    end
    else if (apply_repeat) begin
      ignore_next <= 1'b1;
    end
    else if (sample_valid && (state == FINGER_ACTIVE)) begin
      ignore_next <= 1'b0;
    end
  end

  logic              x_valid;
  logic signed [5:0] x_i;
  logic signed [5:0] x_q;
  logic [13:0]       x_pos;

  always_ff @(posedge finger_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end
    else begin
      x_valid <= take_sample;
    end
  end

  always_ff @(posedge finger_clk) begin
    if (take_sample) begin
      x_i   <= antenna ? sample[17:12] : sample[5:0];
      x_q   <= antenna ? sample[23:18] : sample[11:6];
      x_pos <= pos;
    end
  end

  // --------------------------------------------------------------------------
  // Derotation and code chips, edge k+1
  // --------------------------------------------------------------------------
  logic [23:0] nco_freq;
  logic [7:0]  cosine;
  logic [7:0]  sine;
  logic [7:0]  y_i;
  logic [7:0]  y_q;

  rake_nco u_nco (
    .clk       (finger_clk),
    .clear     (assign_command),
    .advance   (x_valid),
    .frequency (nco_freq),
    .cosine    (cosine),
    .sine      (sine)
  );

  rake_derotator u_derotator (
    .clk    (finger_clk),
    .enable (x_valid),
    .x_i    (x_i),
    .x_q    (x_q),
    .cosine (cosine),
    .sine   (sine),
    .y_i    (y_i),
    .y_q    (y_q)
  );

  logic [4:0] prompt_code;
  logic       early_code;

  rake_code_generator u_code_generator (
    .chip          (x_pos[6:1]),
    .code_walsh    (config_walsh),
    .scramble_seed (config_seed),
    .prompt_code   (prompt_code),
    .early_code    (early_code)
  );

  // Symbol end and code loop step
  logic skip_pending;
  logic repeat_pending;
  logic symbol_end;
  logic apply_step;

  assign symbol_end   = (x_pos[6:0] == 7'd127) || (skip_pending && (x_pos[6:0] == 7'd126));
  assign apply_step   = x_valid && symbol_end && !cancel;
  assign apply_skip   = apply_step && skip_pending;
  assign apply_repeat = apply_step && !skip_pending && repeat_pending;

  logic       y_valid;
  logic       y_even;
  logic       y_end;
  logic [6:0] y_symbol;
  logic [4:0] y_prompt_code;
  logic       y_early_code;

  always_ff @(posedge finger_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end
    else begin
      y_valid <= x_valid && !cancel;
    end
  end

  always_ff @(posedge finger_clk) begin
    if (x_valid) begin
      y_even        <= !x_pos[0];
      y_end         <= symbol_end;
      y_symbol      <= x_pos[13:7];
      y_prompt_code <= prompt_code;
      y_early_code  <= early_code;
    end
  end

  // --------------------------------------------------------------------------
  // Despreaders, edge k+2
  // --------------------------------------------------------------------------
  logic        despread;
  logic        prompt_enable;
  logic        tracking_enable;
  logic        acc_clear;
  logic [13:0] pilot_acc_i;
  logic [13:0] pilot_acc_q;
  logic [13:0] data_acc_i [4];
  logic [13:0] data_acc_q [4];
  logic [13:0] early_acc_i;
  logic [13:0] early_acc_q;
  logic [13:0] late_acc_i;
  logic [13:0] late_acc_q;

  assign despread        = y_valid && !cancel;
  assign prompt_enable   = despread && y_even;
  assign tracking_enable = despread && !y_even;
  assign acc_clear       = assign_command || dump_load;

  // Each set of despreaders takes one sample in five, so it runs on a clock
  // of its own, gated by its enable or a clear, within the finger clock.
  logic prompt_clk;
  logic tracking_clk;
  logic prompt_gate_enable;
  logic tracking_gate_enable;

  assign prompt_gate_enable   = finger_enable && (acc_clear || prompt_enable);
  assign tracking_gate_enable = finger_enable && (acc_clear || tracking_enable);

  rake_clock_gate u_prompt_gate (
    .clk       (clk),
    .enable    (prompt_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (prompt_clk)
  );

  rake_clock_gate u_tracking_gate (
    .clk       (clk),
    .enable    (tracking_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (tracking_clk)
  );

  rake_despreader u_pilot (
    .clk    (prompt_clk),
    .clear  (acc_clear),
    .negate (y_prompt_code[0]),
    .y_i    (y_i),
    .y_q    (y_q),
    .acc_i  (pilot_acc_i),
    .acc_q  (pilot_acc_q)
  );

  for (genvar j = 0; j < 4; j++) begin : g_data
    rake_despreader u_data (
      .clk    (prompt_clk),
      .clear  (acc_clear),
      .negate (y_prompt_code[j + 1]),
      .y_i    (y_i),
      .y_q    (y_q),
      .acc_i  (data_acc_i[j]),
      .acc_q  (data_acc_q[j])
    );
  end

  // Odd samples sit between chips c and c+1 when the finger is on time
  rake_despreader u_late (
    .clk    (tracking_clk),
    .clear  (acc_clear),
    .negate (y_prompt_code[0]),
    .y_i    (y_i),
    .y_q    (y_q),
    .acc_i  (late_acc_i),
    .acc_q  (late_acc_q)
  );

  rake_despreader u_early (
    .clk    (tracking_clk),
    .clear  (acc_clear),
    .negate (y_early_code),
    .y_i    (y_i),
    .y_q    (y_q),
    .acc_i  (early_acc_i),
    .acc_q  (early_acc_q)
  );

  logic dump_now;

  always_ff @(posedge finger_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_now <= 1'b0;
    end
    else begin
      dump_now <= despread && y_end;
    end
  end

  // --------------------------------------------------------------------------
  // Dump registers, edge k+3 (loop edge 0)
  // --------------------------------------------------------------------------
  // The dump registers are a plain copy of the accumulators on their own
  // gated clock. The pilot pair (pilot_dump_i, pilot_dump_q) is clocked early
  // as the scheduled group dump_early, because the discriminator starts there
  // and this copy can give the time back.
  logic [13:0] pilot_dump_i;
  logic [13:0] pilot_dump_q;
  logic [13:0] data_dump_i [4];
  logic [13:0] data_dump_q [4];
  logic [13:0] early_dump_i;
  logic [13:0] early_dump_q;
  logic [13:0] late_dump_i;
  logic [13:0] late_dump_q;
  logic        first_symbol;

  assign dump_load = dump_now && !cancel;

  always_ff @(posedge pilot_dump_clk) begin
    pilot_dump_i <= pilot_acc_i;
    pilot_dump_q <= pilot_acc_q;
  end

  always_ff @(posedge dump_clk) begin
    data_dump_i  <= data_acc_i;
    data_dump_q  <= data_acc_q;
    early_dump_i <= early_acc_i;
    early_dump_q <= early_acc_q;
    late_dump_i  <= late_acc_i;
    late_dump_q  <= late_acc_q;
  end

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_symbol <= '0;
      dump_first  <= 1'b0;
    end
    else begin
      dump_symbol <= y_symbol;
      dump_first  <= first_symbol;
    end
  end

  always_ff @(posedge finger_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_symbol <= 1'b0;
    end
    else if (assign_command) begin
      first_symbol <= 1'b1;
    end
    else if (dump_load) begin
      first_symbol <= 1'b0;
    end
  end

  // A new dump wins over a take in the same cycle, which took the old one
  always_ff @(posedge finger_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_pending <= 1'b0;
    end
    else if (dump_load) begin
      dump_pending <= 1'b1;
    end
    else if (engine_take) begin
      dump_pending <= 1'b0;
    end
  end

  assign dump_pilot_i = pilot_dump_i;
  assign dump_pilot_q = pilot_dump_q;
  assign dump_data_i  = {data_dump_i[3], data_dump_i[2], data_dump_i[1], data_dump_i[0]};
  assign dump_data_q  = {data_dump_q[3], data_dump_q[2], data_dump_q[1], data_dump_q[0]};

  // --------------------------------------------------------------------------
  // Loops, edges 1 and 2 after the dump
  // --------------------------------------------------------------------------
  logic loop_stage;
  logic loop_update;

  always_ff @(posedge finger_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_stage <= 1'b0;
    end
    else begin
      loop_stage <= dump_load;
    end
  end

  assign loop_update = loop_stage && !cancel;

  rake_carrier_loop u_carrier_loop (
    .clk      (finger_clk),
    .rst_n    (rst_n),
    .clear    (assign_command),
    .start    (loop_update),
    .pilot_i  (pilot_dump_i),
    .pilot_q  (pilot_dump_q),
    .kp       (config_kp),
    .ki       (config_ki),
    .nco_freq (nco_freq)
  );

  rake_code_loop u_code_loop (
    .clk            (finger_clk),
    .rst_n          (rst_n),
    .clear          (assign_command),
    .update         (loop_update),
    .early_i        (early_dump_i),
    .early_q        (early_dump_q),
    .late_i         (late_dump_i),
    .late_q         (late_dump_q),
    .threshold      (config_code_threshold),
    .skip_done      (apply_skip),
    .repeat_done    (apply_repeat),
    .skip_pending   (skip_pending),
    .repeat_pending (repeat_pending)
  );

  rake_lock_detector u_lock_detector (
    .clk       (finger_clk),
    .rst_n     (rst_n),
    .clear     (assign_command),
    .update    (loop_update),
    .pilot_i   (pilot_dump_i),
    .pilot_q   (pilot_dump_q),
    .threshold (config_lock_threshold),
    .locked    (locked)
  );

  // --------------------------------------------------------------------------
  // Carrier loop bound
  // --------------------------------------------------------------------------
  // Every sample derotated at loop edge 4, 5 or 6 must use a table built from
  // the current NCO phase and from the frequency already held at edge 3. A
  // filter one cycle late changes the frequency after edge 3 and fails here
  // whatever the strobe phase. An assign inside the window restarts the loop.
  carrier_loop_bound : assert property (
    @(posedge clk) disable iff (!rst_n)
    x_valid
    && ($past(dump_load, 4) || $past(dump_load, 5) || $past(dump_load, 6))
    && !$past(assign_command, 1) && !$past(assign_command, 2) && !$past(assign_command, 3)
    |->
    (u_nco.table_phase == 24'(u_nco.nco_phase + nco_freq))
    && (nco_freq == ($past(dump_load, 4) ? $past(nco_freq, 1) : $past(dump_load, 5) ? $past(nco_freq, 2) : $past(nco_freq, 3)))
  ) else $error("finger %0d: carrier loop bound missed", INDEX);

  // A sample that arrives at loop edge 3, 4 or 5 of an active finger must be
  // derotated by edge 6. The samples stop during an ADC break, so the check
  // is made only when one has arrived.
  carrier_loop_sample : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(dump_load, 6)
    && ($past(sample_valid, 3) || $past(sample_valid, 2) || $past(sample_valid, 1))
    && $past(state == FINGER_ACTIVE, 3)
    && !$past(cancel, 3) && !$past(cancel, 2) && !$past(cancel, 1)
    |->
    x_valid || $past(x_valid, 1) || $past(x_valid, 2)
  ) else $error("finger %0d: no sample derotated by loop edge 6", INDEX);

endmodule
