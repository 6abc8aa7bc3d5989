// ============================================================================
// rake_carrier_loop.sv    Phase discriminator and PI loop filter
// ============================================================================

module rake_carrier_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               load,
  input  logic               start,
  input  logic signed [13:0] pilot_i,
  input  logic signed [13:0] pilot_q,
  input  logic [3:0]         kp,
  input  logic [3:0]         ki,
  output logic [23:0]        nco_freq
);

  localparam logic signed [23:0] FREQ_MAX = 24'sh7fffff;
  localparam logic signed [23:0] FREQ_MIN = 24'sh800000;

  // --------------------------------------------------------------------------
  // Partial products, loop edge 0
  // --------------------------------------------------------------------------
  // The pilot accumulators hold their final sums in the cycle before the
  // dump edge, so the product is split there into two halves by the lower
  // and upper seven bits of P_Q. The halves are added at edge 1.
  logic signed [21:0] partial_low;
  logic signed [20:0] partial_high;

  always_ff @(posedge clk) begin
    if (load) begin
      partial_low  <= pilot_i * $signed({1'b0, pilot_q[6:0]});
      partial_high <= pilot_i * $signed(pilot_q[13:7]);
    end
  end

  // --------------------------------------------------------------------------
  // Discriminator and filter steps, loop edge 1
  // --------------------------------------------------------------------------
  // No saturation is built. A derotated sample is at most 91 in magnitude and
  // a pilot dump sums 64 of them, so |P_I x P_Q| stays below 2^25 and the
  // product fits 26 bits, with the scaled result inside 16 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] disc;
  logic signed [23:0] error;
  logic signed [23:0] integral_step;
  logic signed [23:0] proportional_step;
  logic               step_valid;

  assign product = $signed({partial_high, 7'd0}) + 28'(partial_low);
  assign disc    = product[25:10];
  assign error   = {disc, 8'd0};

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
