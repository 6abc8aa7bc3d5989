// ============================================================================
// noia_rake_xstate_tb.sv    Unknown values on control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module noia_rake_xstate_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam real CORE_PERIOD = 12.206;
  localparam real ADC_PERIOD  = 30.515;
  localparam real HCLK_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 50.0;

  localparam int RESET_CYCLES    = 8;
  localparam int QUIET_SAMPLES   = 120;
  localparam int TRAFFIC_SAMPLES = 800;
  localparam int REPORT_SAMPLE   = 40;
  localparam int WAIT_LIMIT      = 400;
  localparam int PRINT_LIMIT     = 20;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_COMBINE_DELAY = 12'h00C;
  localparam logic [11:0] ADDR_TIMELINE      = 12'h030;
  localparam logic [11:0] ADDR_FINGER_STATUS = 12'h080;

  // A short combine delay lets the finger's first symbols reach the output
  // within the run. The report's delay lies inside the window it opens.
  localparam logic [13:0] COMBINE_DELAY = 14'd384;
  localparam logic [31:0] REPORT        = {1'b1, 1'b0, 14'd16, 12'h300, 4'd5};

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic clk_adc  = 1'b0;
  logic hclk     = 1'b0;
  logic scan_clk = 1'b0;

  // First rising edges are 3 ns or more apart, so that no two clocks race
  initial begin
    #5.0;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #9.0;
    forever begin
      clk_adc = 1'b1;
      #(ADC_PERIOD / 2);
      clk_adc = 1'b0;
      #(ADC_PERIOD / 2);
    end
  end

  initial begin
    #2.0;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  initial begin
    #(SCAN_PERIOD / 2);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2);
    end
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  // Every input other than the clocks, resets and test controls starts unknown
  logic        rst_core_n = 1'b0;
  logic        rst_adc_n  = 1'b0;
  logic        hresetn    = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = 'x;

  logic [23:0] adc_sample = 'x;

  logic        ahb_hsel   = 'x;
  logic [11:0] ahb_haddr  = 'x;
  logic [1:0]  ahb_htrans = 'x;
  logic        ahb_hwrite = 'x;
  logic [2:0]  ahb_hsize  = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        bus_live = 1'b0;

  logic        srch_valid = 'x;
  logic        srch_ready;
  logic [31:0] srch_data  = 'x;
  logic        srch_epoch;

  logic        sym_valid;
  logic        sym_ready  = 'x;
  logic [31:0] sym_data;

  logic [7:0]  scan_out;

  // The slave is alone on the bus, so its own ready returns as hready
  assign ahb_hready = bus_live ? ahb_hreadyout : 1'bx;

  noia_rake dut (
    .clk_adc       (clk_adc),
    .rst_adc_n     (rst_adc_n),
    .adc_sample    (adc_sample),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .srch_valid    (srch_valid),
    .srch_ready    (srch_ready),
    .srch_data     (srch_data),
    .srch_epoch    (srch_epoch),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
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
  // Output checks
  // --------------------------------------------------------------------------
  // Outputs are sampled on falling edges, half a cycle from any change.
  int unknown_count  = 0;
  bit checking       = 1'b0;
  int epoch_count    = 0;
  int symbol_count   = 0;
  int combined_count = 0;

  task automatic report_unknown(input string name, input logic [31:0] value);
    unknown_count++;
    if (unknown_count <= PRINT_LIMIT) begin
      $error("%s is unknown (%h) at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown(srch_ready)) report_unknown("srch_ready", 32'(srch_ready));
      if ($isunknown(srch_epoch)) report_unknown("srch_epoch", 32'(srch_epoch));
      if ($isunknown(sym_valid))  report_unknown("sym_valid", 32'(sym_valid));
      if ($isunknown(scan_out))   report_unknown("scan_out", 32'(scan_out));
      if (sym_valid === 1'b1) begin
        if ($isunknown(sym_data)) begin
          report_unknown("sym_data", sym_data);
        end else if (sym_ready === 1'b1) begin
          symbol_count++;
          if (sym_data[29:26] != 4'd0) combined_count++;
        end
      end
      if (srch_epoch === 1'b1) epoch_count++;
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", 32'(ahb_hreadyout));
      if ($isunknown(ahb_hresp))     report_unknown("ahb_hresp", 32'(ahb_hresp));
    end
  end

  // --------------------------------------------------------------------------
  // AHB master
  // --------------------------------------------------------------------------
  // Signals are driven and sampled on falling hclk edges. A value seen there
  // is the one that the next rising edge takes.
  task automatic ahb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    int waits;

    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
    while (ahb_hready !== 1'b1) begin
      @(negedge hclk);
    end

    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = IDLE;
    ahb_haddr  = 'x;
    ahb_hwrite = 'x;
    ahb_hsize  = 'x;
    ahb_hwdata = write ? wdata : 'x;

    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > WAIT_LIMIT) begin
        $error("AHB access to 0x%03h got no response", address);
        break;
      end
      @(negedge hclk);
    end
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      $error("AHB access to 0x%03h answered with hresp %b", address, ahb_hresp);
    end
    if (!write && $isunknown(ahb_hrdata)) begin
      report_unknown($sformatf("ahb_hrdata of 0x%03h", address), ahb_hrdata);
    end
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    ahb_access(1'b0, address, 'x, rdata);
    $display("read 0x%03h = 0x%08h", address, rdata);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    ahb_access(1'b1, address, wdata, unused);
  endtask

  // --------------------------------------------------------------------------
  // Samples and searcher report
  // --------------------------------------------------------------------------
  // Samples change on the falling clk_adc edge and come from a 24-bit LFSR
  bit          samples_on   = 1'b0;
  int          sample_index = 0;
  logic [23:0] lfsr         = 24'h5A3C96;

  always @(negedge clk_adc) begin
    if (samples_on) begin
      lfsr         = {lfsr[22:0], lfsr[23] ^ lfsr[22] ^ lfsr[21] ^ lfsr[16]};
      adc_sample   = lfsr;
      sample_index++;
    end
  end

  task automatic send_report(input logic [31:0] report);
    int waits;

    @(negedge clk_core);
    srch_valid = 1'b1;
    srch_data  = report;
    waits = 0;
    while (srch_ready !== 1'b1) begin
      waits++;
      if (waits > WAIT_LIMIT) begin
        $error("searcher report not accepted");
        break;
      end
      @(negedge clk_core);
    end
    @(negedge clk_core);
    srch_valid = 1'b0;
    srch_data  = 'x;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [31:0] value;

  initial begin
    // Resets act asynchronously, so checks start while they are still asserted
    repeat (RESET_CYCLES / 2) @(posedge clk_adc);
    checking = 1'b1;

    // valid lines and bus at rest before the release
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = IDLE;
    bus_live   = 1'b1;
    srch_valid = 1'b0;
    sym_ready  = 1'b1;
    repeat (RESET_CYCLES / 2) @(posedge clk_adc);

    // release, hresetn on an hclk edge as the fabric does
    #4.0;
    rst_core_n = 1'b1;
    #7.0;
    rst_adc_n = 1'b1;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    // quiet phase, samples still unknown
    repeat (QUIET_SAMPLES) @(posedge clk_adc);
    ahb_read(ADDR_ID, value);
    ahb_read(ADDR_TIMELINE, value);
    $display("quiet phase done at %0.3f ns: %0d unknown values", $realtime, unknown_count);

    // traffic phase
    samples_on = 1'b1;
    ahb_write(ADDR_COMBINE_DELAY, 32'(COMBINE_DELAY));
    ahb_write(ADDR_CTRL, 32'h1);
    wait (sample_index >= REPORT_SAMPLE);
    send_report(REPORT);
    ahb_read(ADDR_FINGER_STATUS, value);
    wait (sample_index >= TRAFFIC_SAMPLES);
    ahb_read(ADDR_FINGER_STATUS, value);
    ahb_read(ADDR_TIMELINE, value);

    $display("traffic phase done at %0.3f ns: %0d samples, %0d epochs, %0d symbol words, %0d with a finger",
             $realtime, sample_index, epoch_count, symbol_count, combined_count);
    if (combined_count == 0) begin
      $error("no symbol word carried the finger, so the deskew path went unchecked");
    end
    if (unknown_count > 0) begin
      $error("%0d unknown values on control outputs", unknown_count);
    end
    if (unknown_count == 0 && combined_count > 0) begin
      $display("XSTATE PASS");
    end else begin
      $display("XSTATE FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $error("watchdog expired");
    $display("XSTATE FAIL");
    $finish;
  end

endmodule
