// ============================================================================
// rake_despreader.sv    Complex correlator of one code
// ============================================================================
// The clock is gated by the finger: it runs only on a cycle that clears the
// sums or accumulates a sample.

module rake_despreader (
  input  logic              clk,
  input  logic              clear,
  input  logic              negate,
  input  logic signed [7:0] y_i,
  input  logic signed [7:0] y_q,
  output logic [13:0]       acc_i,
  output logic [13:0]       acc_q
);

  logic [13:0] term_i;
  logic [13:0] term_q;

  // --------------------------------------------------------------------------
  // Chip sign
  // --------------------------------------------------------------------------
  assign term_i = negate ? -14'(y_i) : 14'(y_i);
  assign term_q = negate ? -14'(y_q) : 14'(y_q);

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------
  // The sums wrap at 14 bits, as in the reference model.
  always_ff @(posedge clk) begin
    if (clear) begin
      acc_i <= '0;
      acc_q <= '0;
    end
    else begin
      acc_i <= acc_i + term_i;
      acc_q <= acc_q + term_q;
    end
  end

endmodule
