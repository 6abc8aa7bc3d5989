// ============================================================================
// rake_lock_detector.sv    Pilot energy lock counter
// ============================================================================

module rake_lock_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        update,
  input  logic [13:0] pilot_i,
  input  logic [13:0] pilot_q,
  input  logic [15:0] threshold,
  output logic        locked
);

  logic [13:0] abs_i;
  logic [13:0] abs_q;
  logic [14:0] magnitude;
  logic        magnitude_valid;
  logic        above_threshold;
  logic [2:0]  lock_cnt;

  // --------------------------------------------------------------------------
  // Pilot magnitude, loop edge 1
  // --------------------------------------------------------------------------
  assign abs_i = pilot_i[13] ? -pilot_i : pilot_i;
  assign abs_q = pilot_q[13] ? -pilot_q : pilot_q;

  always_ff @(posedge clk) begin
    if (update) begin
      magnitude <= 15'(abs_i) + 15'(abs_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end
    else begin
      magnitude_valid <= update && !clear;
    end
  end

  assign above_threshold = 16'(magnitude) >= threshold;

  // --------------------------------------------------------------------------
  // Saturating counter, loop edge 2
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_cnt <= '0;
    end
    else if (clear) begin
      lock_cnt <= '0;
    end
    else if (magnitude_valid) begin
      if (above_threshold && lock_cnt != 3'd7) begin
        lock_cnt <= lock_cnt + 3'd1;
      end
      else if (!above_threshold && lock_cnt != 3'd0) begin
        lock_cnt <= lock_cnt - 3'd1;
      end
    end
  end

  assign locked = lock_cnt[2];

endmodule
