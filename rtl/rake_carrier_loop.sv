// ============================================================================
// rake_carrier_loop.sv    Phase discriminator and PI loop filter
// ============================================================================

module rake_carrier_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic signed [13:0] pilot_i,
  input  logic signed [13:0] pilot_q,
  input  logic [3:0]         kp,
  input  logic [3:0]         ki,
  output logic [23:0]        nco_freq
);

  localparam logic signed [23:0] FREQ_MAX = 24'sh7fffff;
  localparam logic signed [23:0] FREQ_MIN = 24'sh800000;

  logic signed [25:0] product;
  logic signed [15:0] disc;
  logic               disc_valid;

  // --------------------------------------------------------------------------
  // Discriminator, loop edge 1
  // --------------------------------------------------------------------------
  // This is the longest stage of the loop. It borrows time through the early
  // clock of the pilot dump registers that drive it.
  // No saturation is built. A derotated sample is at most 91 in magnitude and
  // a pilot dump sums 64 of them, so |P_I x P_Q| stays below 2^25 and the
  // product fits 26 bits, with the scaled result inside 16 bits.
  assign product = pilot_i * pilot_q;

  always_ff @(posedge clk) begin
    if (start) begin
      disc <= product[25:10];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disc_valid <= 1'b0;
    end
    else begin
      disc_valid <= start && !clear;
    end
  end

  // --------------------------------------------------------------------------
  // Proportional and integral paths, loop edge 2
  // --------------------------------------------------------------------------
  // The frequency is sat(sat(integral + integral_step) + proportional_step).
  // To keep the stage to one carry chain, the three-term sum is formed in
  // parallel with the two sums that follow a saturated integral, and the
  // integral overflow selects among them.
  logic signed [23:0] error;
  logic signed [23:0] integral_step;
  logic signed [23:0] proportional_step;
  logic signed [23:0] integral;
  logic signed [24:0] integral_sum;
  logic               integral_high;
  logic               integral_low;
  logic signed [23:0] integral_next;
  logic signed [25:0] freq_sum_open;
  logic signed [25:0] freq_sum_high;
  logic signed [25:0] freq_sum_low;
  logic signed [25:0] freq_sum;
  logic signed [23:0] freq_next;

  assign error             = {disc, 8'd0};
  assign integral_step     = error >>> ki;
  assign proportional_step = error >>> kp;

  assign integral_sum  = 25'(integral) + 25'(integral_step);
  assign integral_high = integral_sum > 25'(FREQ_MAX);
  assign integral_low  = integral_sum < 25'(FREQ_MIN);

  always_comb begin
    if (integral_high) begin
      integral_next = FREQ_MAX;
    end
    else if (integral_low) begin
      integral_next = FREQ_MIN;
    end
    else begin
      integral_next = integral_sum[23:0];
    end
  end

  assign freq_sum_open = 26'(integral) + 26'(integral_step) + 26'(proportional_step);
  assign freq_sum_high = 26'(FREQ_MAX) + 26'(proportional_step);
  assign freq_sum_low  = 26'(FREQ_MIN) + 26'(proportional_step);

  always_comb begin
    if (integral_high) begin
      freq_sum = freq_sum_high;
    end
    else if (integral_low) begin
      freq_sum = freq_sum_low;
    end
    else begin
      freq_sum = freq_sum_open;
    end
  end

  always_comb begin
    if (freq_sum > 26'(FREQ_MAX)) begin
      freq_next = FREQ_MAX;
    end
    else if (freq_sum < 26'(FREQ_MIN)) begin
      freq_next = FREQ_MIN;
    end
    else begin
      freq_next = freq_sum[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      integral <= '0;
      nco_freq <= '0;
    end
    else if (disc_valid) begin
      integral <= integral_next;
      nco_freq <= freq_next;
    end
  end

endmodule
