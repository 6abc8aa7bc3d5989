// ============================================================================
// rake_code_loop.sv    Early-late delay tracking
// ============================================================================

module rake_code_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        update,
  input  logic [13:0] early_i,
  input  logic [13:0] early_q,
  input  logic [13:0] late_i,
  input  logic [13:0] late_q,
  input  logic [15:0] threshold,
  input  logic        skip_done,
  input  logic        repeat_done,
  output logic        skip_pending,
  output logic        repeat_pending
);

  logic [13:0]        early_abs_i;
  logic [13:0]        early_abs_q;
  logic [13:0]        late_abs_i;
  logic [13:0]        late_abs_q;
  logic [14:0]        early_energy;
  logic [14:0]        late_energy;
  logic signed [19:0] error;
  logic signed [19:0] dll_acc;
  logic signed [19:0] dll_sum;
  logic signed [19:0] limit;
  logic               too_late;
  logic               too_early;

  // --------------------------------------------------------------------------
  // Early-late error
  // --------------------------------------------------------------------------
  assign early_abs_i  = early_i[13] ? -early_i : early_i;
  assign early_abs_q  = early_q[13] ? -early_q : early_q;
  assign late_abs_i   = late_i[13] ? -late_i : late_i;
  assign late_abs_q   = late_q[13] ? -late_q : late_q;
  assign early_energy = 15'(early_abs_i) + 15'(early_abs_q);
  assign late_energy  = 15'(late_abs_i) + 15'(late_abs_q);
  assign error        = 20'(late_energy) - 20'(early_energy);

  // --------------------------------------------------------------------------
  // Accumulate and decide
  // --------------------------------------------------------------------------
  // The accumulator stays within the threshold plus one error, well inside
  // 20 bits for every threshold, so the sum cannot wrap.
  assign dll_sum   = dll_acc + error;
  assign limit     = 20'(threshold);
  assign too_late  = dll_sum > limit;
  assign too_early = dll_sum < -limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dll_acc <= '0;
    end
    else if (clear) begin
      dll_acc <= '0;
    end
    else if (update) begin
      if (too_late || too_early) begin
        dll_acc <= '0;
      end
      else begin
        dll_acc <= dll_sum;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Requests to the sample selector
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_pending <= 1'b0;
      skip_pending   <= 1'b0;
    end
    else if (clear) begin
      repeat_pending <= 1'b0;
      skip_pending   <= 1'b0;
    end
    else begin
      if (update && too_late) begin
        repeat_pending <= 1'b1;
      end
      else if (repeat_done) begin
        repeat_pending <= 1'b0;
      end
      if (update && too_early) begin
        skip_pending <= 1'b1;
      end
      else if (skip_done) begin
        skip_pending <= 1'b0;
      end
    end
  end

endmodule
