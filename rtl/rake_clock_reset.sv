// ============================================================================
// rake_clock_reset.sv    Clock roots and reset synchronizers
// ============================================================================

module rake_clock_reset (
  // pins
  input  logic clk_core_pin,
  input  logic clk_adc_pin,
  input  logic hclk_pin,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic rst_adc_n,
  input  logic hresetn,

  // clock roots
  output logic clk_core,
  output logic clk_adc,
  output logic hclk,

  // internal resets
  output logic core_rst_n,
  output logic adc_wr_rst_n,
  output logic hclk_rst_n,

  // rst_adc_n level seen in clk_core
  output logic adc_running
);

  logic adc_wr_rst_in_n;

  // --------------------------------------------------------------------------
  // Test clock muxes
  // --------------------------------------------------------------------------
  rake_clock_mux u_core_clock_mux (
    .clk       (clk_core_pin),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  rake_clock_mux u_adc_clock_mux (
    .clk       (clk_adc_pin),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_adc)
  );

  rake_clock_mux u_ahb_clock_mux (
    .clk       (hclk_pin),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hclk)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------
  rake_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Either reset holds the FIFO write side empty
  assign adc_wr_rst_in_n = rst_adc_n & rst_core_n;

  rake_reset_sync u_adc_reset_sync (
    .clk       (clk_adc),
    .rst_in_n  (adc_wr_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (adc_wr_rst_n)
  );

  // hresetn is released on an hclk edge by the fabric and is used directly
  assign hclk_rst_n = hresetn | test_mode;

  // --------------------------------------------------------------------------
  // ADC reset level into clk_core
  // --------------------------------------------------------------------------
  // A plain data synchronizer, so that the core acts on the level
  // synchronously and never sees rst_adc_n as an asynchronous reset.
  rake_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_adc_running_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rst_adc_n),
    .q     (adc_running)
  );

endmodule
