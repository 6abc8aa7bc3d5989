// ============================================================================
// noia_rake_scan_tb.sv    Scan shift through every chain
// ============================================================================
`timescale 1ns/1ps

module noia_rake_scan_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int  CHAINS        = 8;
  localparam int  PATTERN_BITS  = 256;
  localparam int  HISTORY       = 8192;
  localparam int  PRINT_LIMIT   = 10;
  localparam real SCAN_PERIOD   = 50.0;
  localparam real CORE_PERIOD   = 12.206;
  localparam real ADC_PERIOD    = 30.515;
  localparam real HCLK_PERIOD   = 20.0;

  // Shifts must exceed the longest chain, or its contents never clear. The
  // bound is the longest reported chain plus a margin, else a fixed guess.
  localparam int MARGIN = 256;

  int max_length = 1400;
  int reported_length [CHAINS];

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // The functional clocks keep running, so that a register that the test
  // clock muxes miss shows up as a broken chain.
  logic scan_clk = 1'b0;
  logic clk_core = 1'b0;
  logic clk_adc  = 1'b0;
  logic hclk     = 1'b0;

  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;
  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(ADC_PERIOD / 2)  clk_adc  = !clk_adc;
  always #(HCLK_PERIOD / 2) hclk     = !hclk;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  // Resets stay released, since the synchronizers' own registers are in the
  // chains and take the raw reset pins. Functional inputs are left unknown.
  logic       rst_core_n = 1'b1;
  logic       rst_adc_n  = 1'b1;
  logic       hresetn    = 1'b1;
  logic       test_mode  = 1'b1;
  logic       scan_en    = 1'b1;
  logic [7:0] scan_in    = 8'h00;
  logic [7:0] scan_out;

  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        srch_ready;
  logic        srch_epoch;
  logic        sym_valid;
  logic [31:0] sym_data;

  noia_rake dut (
    .clk_adc       (clk_adc),
    .rst_adc_n     (rst_adc_n),
    .adc_sample    (24'bx),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'bx),
    .ahb_haddr     (12'bx),
    .ahb_htrans    (2'bx),
    .ahb_hwrite    (1'bx),
    .ahb_hsize     (3'bx),
    .ahb_hwdata    (32'bx),
    .ahb_hready    (1'bx),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .srch_valid    (1'bx),
    .srch_ready    (srch_ready),
    .srch_data     (32'bx),
    .srch_epoch    (srch_epoch),
    .sym_valid     (sym_valid),
    .sym_ready     (1'bx),
    .sym_data      (sym_data),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift sequence
  // --------------------------------------------------------------------------
  // Bit t is driven on the falling edge before rising edge t. The output
  // sampled after rising edge t is kept as observed bit t, so a chain of
  // length L gives observed[t] == driven[t - L + 1].
  logic driven   [CHAINS][HISTORY];
  logic observed [CHAINS][HISTORY];
  int   total;
  int   one_at;
  int   failures = 0;

  function automatic logic pattern_bit(input int chain, input int t, inout logic [15:0] lfsr);
    int k;

    k = t - one_at - 1;
    if (k < 64) begin
      return logic'((k + chain) % 2);
    end
    if (k < 128) begin
      return logic'(((k + chain) / 2) % 2);
    end
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  task automatic fail(input string text);
    failures++;
    if (failures <= PRINT_LIMIT) begin
      $error("%s", text);
    end
  endtask

  initial begin
    logic [15:0] lfsr [CHAINS];
    int          length [CHAINS];
    int          mismatches;
    int          shortest;
    int          longest;

    // lengths from the stitching report, when given
    foreach (reported_length[c]) begin
      reported_length[c] = 0;
      void'($value$plusargs($sformatf("chain%0d=%%d", c), reported_length[c]));
      if (reported_length[c] + MARGIN > max_length) begin
        max_length = reported_length[c] + MARGIN;
      end
    end
    void'($value$plusargs("max_length=%d", max_length));

    // zeros to clear the chains, one walking bit, then the patterns
    one_at = max_length;
    total  = 2 * max_length + PATTERN_BITS + 1;
    if (total > HISTORY) begin
      $fatal(1, "+max_length=%0d exceeds the shift history", max_length);
    end
    foreach (lfsr[c]) begin
      lfsr[c] = 16'hACE1 ^ (16'(c) << 8);
    end

    // clock gate latches open on the first low phase
    repeat (2) @(negedge scan_clk);

    for (int t = 0; t <= total; t++) begin
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t > 0) begin
          observed[c][t - 1] = scan_out[c];
        end
        if (t < total) begin
          if (t < one_at) begin
            driven[c][t] = 1'b0;
          end else if (t == one_at) begin
            driven[c][t] = 1'b1;
          end else begin
            driven[c][t] = pattern_bit(c, t, lfsr[c]);
          end
          scan_in[c] = driven[c][t];
        end
      end
    end

    // --------------------------------------------------------------------------
    // Lengths
    // --------------------------------------------------------------------------
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      for (int t = one_at; t < total; t++) begin
        if (observed[c][t] === 1'b1) begin
          length[c] = t - one_at + 1;
          break;
        end
      end
      if (length[c] == 0) begin
        fail($sformatf("chain %0d: the walking one never reached scan_out[%0d] within %0d shifts",
                       c, c, total - one_at));
      end
    end

    // --------------------------------------------------------------------------
    // Every bit, once the chain has filled
    // --------------------------------------------------------------------------
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) continue;
      mismatches = 0;
      for (int t = length[c] - 1; t < total; t++) begin
        if (observed[c][t] !== driven[c][t - length[c] + 1]) begin
          mismatches++;
          if (mismatches <= 3) begin
            fail($sformatf("chain %0d: shift %0d gave %b, expected %b", c, t, observed[c][t],
                           driven[c][t - length[c] + 1]));
          end
        end
      end
      $display("chain %0d  length %5d  reported %5d  bits checked %5d  mismatches %0d",
               c, length[c], reported_length[c], total - length[c] + 1, mismatches);
      if (mismatches > 0) begin
        fail($sformatf("chain %0d: %0d shifted bits differ", c, mismatches));
      end
      if (reported_length[c] != 0 && reported_length[c] != length[c]) begin
        fail($sformatf("chain %0d: %0d registers shifted, the stitching reported %0d",
                       c, length[c], reported_length[c]));
      end
    end

    // --------------------------------------------------------------------------
    // Balance
    // --------------------------------------------------------------------------
    // Broken chains have failed already and are left out here
    shortest = HISTORY;
    longest  = 0;
    foreach (length[c]) begin
      if (length[c] == 0) continue;
      shortest = (length[c] < shortest) ? length[c] : shortest;
      longest  = (length[c] > longest) ? length[c] : longest;
    end
    if (longest > 0 && longest - shortest > 1) begin
      fail($sformatf("chains differ by %0d registers (%0d to %0d)", longest - shortest, shortest, longest));
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d to %0d registers", CHAINS, shortest, longest);
    end else begin
      $display("SCAN FAIL: %0d failures", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $error("watchdog expired");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
