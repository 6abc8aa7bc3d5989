// ============================================================================
// rake_derotator.sv    Complex sample derotation by the NCO phase
// ============================================================================

module rake_derotator (
  input  logic              clk,
  input  logic              enable,
  input  logic signed [5:0] x_i,
  input  logic signed [5:0] x_q,
  input  logic signed [7:0] cosine,
  input  logic signed [7:0] sine,
  output logic signed [7:0] y_i,
  output logic signed [7:0] y_q
);

  logic signed [13:0] sum_i;
  logic signed [13:0] sum_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [13:0] rounded_i;
  logic signed [13:0] rounded_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Rotation by the negative phase
  // --------------------------------------------------------------------------
  assign sum_i = x_i * cosine + x_q * sine;
  assign sum_q = x_q * cosine - x_i * sine;

  // --------------------------------------------------------------------------
  // Rounding
  // --------------------------------------------------------------------------
  // No saturation is built. With 6-bit samples and the table entries the
  // rounded results stay within -90..90, so the 8-bit limits are never hit.
  assign rounded_i = (sum_i + 14'sd32) >>> 6;
  assign rounded_q = (sum_q + 14'sd32) >>> 6;

  always_ff @(posedge clk) begin
    if (enable) begin
      y_i <= rounded_i[7:0];
      y_q <= rounded_q[7:0];
    end
  end

endmodule
