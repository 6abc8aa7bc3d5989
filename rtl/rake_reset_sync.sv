// ============================================================================
// rake_reset_sync.sv    Reset synchronizer, asynchronous assertion
// ============================================================================

module rake_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // Shift must not be disturbed by a reset pin, so test mode holds the
  // chain and its output released.
  assign clear_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_out_n = stage2 | test_mode;

endmodule
