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

  localparam logic signed [15:0] DISC_MAX = 16'sh7fff;
  localparam logic signed [15:0] DISC_MIN = 16'sh8000;
  localparam logic signed [23:0] FREQ_MAX = 24'sh7fffff;
  localparam logic signed [23:0] FREQ_MIN = 24'sh800000;

  // --------------------------------------------------------------------------
  // Discriminator and filter steps, loop edge 1
  // --------------------------------------------------------------------------
  // This is the longest stage of the loop. It starts at the pilot dump
  // registers, which are clocked early as the scheduled group dump_early, so
  // it borrows time from the plain copy that loads them.
  logic signed [27:0] product;
  logic signed [17:0] product_scaled;
  logic signed [15:0] disc;
  logic signed [23:0] error;
  logic signed [23:0] integral_step;
  logic signed [23:0] proportional_step;
  logic               step_valid;

  assign product        = pilot_i * pilot_q;
  assign product_scaled = 18'(product >>> 10);

  // Derotated samples never drive the product past 16 bits after the shift.
  // The clamp stays so that any pair of 14-bit dumps matches the model.
  always_comb begin
    if (product_scaled > 18'(DISC_MAX)) begin
      disc = DISC_MAX;
    end
    else if (product_scaled < 18'(DISC_MIN)) begin
      disc = DISC_MIN;
    end
    else begin
      disc = product_scaled[15:0];
    end
  end

  assign error = {disc, 8'd0};

  always_ff @(posedge clk) begin
    if (start) begin
      integral_step     <= error >>> ki;
      proportional_step <= error >>> kp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end
    else begin
      step_valid <= start && !clear;
    end
  end

  // --------------------------------------------------------------------------
  // Integral and frequency, loop edge 2
  // --------------------------------------------------------------------------
  // The frequency is sat(sat(integral + integral_step) + proportional_step).
  // Both steps are shifts of one error and share its sign. The integral can
  // only overflow upwards on a positive step, and then the proportional step
  // drives the frequency to the same limit, likewise downwards. So the
  // frequency is the integral's limit on an overflow, and the saturated
  // three-term sum otherwise, which keeps the stage to one carry chain.
  logic signed [23:0] integral;
  logic signed [24:0] integral_sum;
  logic               integral_high;
  logic               integral_low;
  logic signed [23:0] integral_next;
  logic signed [25:0] freq_sum_open;
  logic signed [23:0] freq_next;

  function automatic logic signed [23:0] saturate24(input logic signed [25:0] value);
    if (value > 26'(FREQ_MAX)) begin
      return FREQ_MAX;
    end
    if (value < 26'(FREQ_MIN)) begin
      return FREQ_MIN;
    end
    return value[23:0];
  endfunction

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

  always_comb begin
    if (integral_high) begin
      freq_next = FREQ_MAX;
    end
    else if (integral_low) begin
      freq_next = FREQ_MIN;
    end
    else begin
      freq_next = saturate24(freq_sum_open);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      integral <= '0;
      nco_freq <= '0;
    end
    else if (step_valid) begin
      integral <= integral_next;
      nco_freq <= freq_next;
    end
  end

endmodule
