// ============================================================================
// rake_clock_mux.sv    Test clock mux at a clock root
// ============================================================================

module rake_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0 (clk),
    .A1 (scan_clk),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
