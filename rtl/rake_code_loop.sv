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
  logic signed [19:0] error;
  logic               error_valid;
  logic signed [19:0] dll_acc;
  logic signed [19:0] dll_sum;
  logic signed [20:0] limit;
  logic signed [20:0] above_limit;
  logic signed [20:0] below_limit;
  logic               too_late;
  logic               too_early;

  // --------------------------------------------------------------------------
  // Early-late error, loop edge 1
  // --------------------------------------------------------------------------
  assign early_abs_i = early_i[13] ? -early_i : early_i;
  assign early_abs_q = early_q[13] ? -early_q : early_q;
  assign late_abs_i  = late_i[13] ? -late_i : late_i;
  assign late_abs_q  = late_q[13] ? -late_q : late_q;

  always_ff @(posedge clk) begin
    if (update) begin
      error <= 20'(late_abs_i) + 20'(late_abs_q) - 20'(early_abs_i) - 20'(early_abs_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end
    else begin
      error_valid <= update && !clear;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate and decide, loop edge 2
  // --------------------------------------------------------------------------
  // A request is applied at the next symbol end, over a hundred samples
  // later, so the decision may come one edge after the error. The
  // accumulator stays within the threshold plus one error, well inside 20
  // bits, so the sum cannot wrap. Both limits are tested on sums of their
  // own, side by side with the accumulation.
  assign dll_sum     = dll_acc + error;
  assign limit       = 21'(threshold);
  assign above_limit = limit - 21'(dll_acc) - 21'(error);
  assign below_limit = limit + 21'(dll_acc) + 21'(error);
  assign too_late    = above_limit < 0;
  assign too_early   = below_limit < 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dll_acc <= '0;
    end
    else if (clear) begin
      dll_acc <= '0;
    end
    else if (error_valid) begin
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
      if (error_valid && too_late) begin
        repeat_pending <= 1'b1;
      end
      else if (repeat_done) begin
        repeat_pending <= 1'b0;
      end
      if (error_valid && too_early) begin
        skip_pending <= 1'b1;
      end
      else if (skip_done) begin
        skip_pending <= 1'b0;
      end
    end
  end

endmodule
