// ============================================================================
// rake_nco.sv    Carrier NCO with registered sine and cosine
// ============================================================================

module rake_nco (
  input  logic        clk,
  input  logic        clear,
  input  logic        advance,
  input  logic [23:0] frequency,
  output logic [7:0]  cosine,
  output logic [7:0]  sine
);

  logic [23:0] nco_phase;
  logic [23:0] table_phase;
  logic [23:0] table_phase_next;
  logic [7:0]  table_cosine;
  logic [7:0]  table_sine;

  // --------------------------------------------------------------------------
  // Phase of the next sample
  // --------------------------------------------------------------------------
  // The table is refreshed on every cycle rather than on the sample strobe,
  // so a new frequency reaches the derotator within one cycle.
  assign table_phase_next = nco_phase + frequency;

  rake_sincos_table u_table (
    .phase  (table_phase_next[23:16]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    table_phase <= table_phase_next;
    cosine      <= table_cosine;
    sine        <= table_sine;
  end

  // --------------------------------------------------------------------------
  // Phase accumulator
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (clear) begin
      nco_phase <= '0;
    end
    else if (advance) begin
      nco_phase <= table_phase;
    end
  end

endmodule
