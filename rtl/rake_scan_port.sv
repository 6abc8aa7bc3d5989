// ============================================================================
// rake_scan_port.sv    Scan chain output gated by test mode
// ============================================================================

module rake_scan_port (
  input  logic scan_in,
  input  logic test_mode,
  output logic scan_out
);

  logic tail;

  // The chain is stitched between scan_in and tail after placement
  assign tail = scan_in;

  sky130_fd_sc_hd__and2_2 u_gate (
    .A (test_mode),
    .B (tail),
    .X (scan_out)
  );

endmodule
