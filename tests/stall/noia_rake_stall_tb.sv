// ============================================================================
// noia_rake_stall_tb.sv    Output FIFO stalls at every symbol phase
// ============================================================================
`timescale 1ns/1ps

module noia_rake_stall_tb #(
  parameter int FINGERS_PER_BANK = 3
);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam realtime CORE_HIGH = 6.103;
  localparam realtime CORE_LOW  = 6.104;
  localparam realtime ADC_HIGH  = 15.258;
  localparam realtime ADC_LOW   = 15.259;
  localparam realtime HCLK_HALF = 10.0;
  localparam realtime SCAN_HALF = 25.0;

  localparam int SYMBOL_CYCLES   = 320;
  localparam int FIFO_WORDS      = 8;
  localparam int WAITING_LENGTH  = SYMBOL_CYCLES - 8;
  localparam int PHASE_MARGIN    = 2;
  localparam int DROP_SETTLE     = 64;
  localparam int DUE_TIMEOUT     = 2 * SYMBOL_CYCLES;
  localparam int PRINT_LIMIT     = 16;
  localparam int SEARCH_SPAN     = 160;

  localparam logic [11:0] ADDR_ID                = 12'h000;
  localparam logic [11:0] ADDR_CTRL              = 12'h004;
  localparam logic [11:0] ADDR_STATUS            = 12'h008;
  localparam logic [11:0] ADDR_CODE_ENABLE       = 12'h014;
  localparam logic [11:0] ADDR_SYMBOL_DROP_COUNT = 12'h038;
  localparam logic [11:0] ADDR_FINGER_STATUS     = 12'h080;

  localparam logic [31:0] ID_VALUE         = 32'h5241_4B01;
  localparam logic [31:0] CTRL_RUN         = 32'h1;
  localparam logic [31:0] CTRL_CLEAR       = 32'h2;
  localparam logic [31:0] STATUS_ADC_BREAK = 32'h1;
  localparam logic [31:0] STATUS_SYM_DROP  = 32'h4;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic clk_adc  = 1'b0;
  logic hclk     = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #5.0;
    forever begin
      clk_core = 1'b1;
      #(CORE_HIGH);
      clk_core = 1'b0;
      #(CORE_LOW);
    end
  end

  initial begin
    #9.0;
    forever begin
      clk_adc = 1'b1;
      #(ADC_HIGH);
      clk_adc = 1'b0;
      #(ADC_LOW);
    end
  end

  initial begin
    #3.0;
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  initial begin
    #(SCAN_HALF);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(SCAN_HALF);
    end
  end

  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle++;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  // Resets fall just after time 0, so that asynchronous resets see an edge
  logic        rst_core_n = 1'b1;
  logic        rst_adc_n  = 1'b1;
  logic        hresetn    = 1'b1;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  initial begin
    #0.1;
    rst_core_n = 1'b0;
    rst_adc_n  = 1'b0;
    hresetn    = 1'b0;
  end

  logic [23:0] adc_sample;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        srch_ready;
  logic        srch_epoch;

  logic        sym_valid;
  logic        sym_ready;
  logic [31:0] sym_data;

  noia_rake #(
    .FINGERS_PER_BANK (FINGERS_PER_BANK)
  ) dut (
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .srch_valid    (1'b0),
    .srch_ready    (srch_ready),
    .srch_data     (32'h0),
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
  // Bench drivers
  // --------------------------------------------------------------------------
  rake_tb_ahb_master u_ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hwdata  (ahb_hwdata),
    .hready  (ahb_hreadyout),
    .hresp   (ahb_hresp),
    .hrdata  (ahb_hrdata)
  );

  rake_tb_adc_driver #(
    .DEPTH (4096)
  ) u_adc (
    .clk_adc    (clk_adc),
    .adc_sample (adc_sample)
  );

  rake_tb_symbol_monitor #(
    .DEPTH (1 << 17)
  ) u_symbols (
    .clk_core  (clk_core),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_data  (sym_data)
  );

  // --------------------------------------------------------------------------
  // Phase reference
  // --------------------------------------------------------------------------
  // No port shows the instant at which a symbol falls due, so the combiner's
  // due flag is probed inside the design. It serves as the phase reference
  // alone and takes no part in the verdict. The flag and the port signals are
  // read on falling edges, where they hold the values of the cycle that the
  // next rising edge takes.
  logic   due_last   = 1'b0;
  longint due_cycle  = 0;
  int     due_count  = 0;
  longint word_cycle = 0;

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && dut.u_combiner.due === 1'b1 && due_last !== 1'b1) begin
      due_cycle = core_cycle;
      due_count++;
    end
    due_last = dut.u_combiner.due;
    if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
      word_cycle = core_cycle;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  int errors       = 0;
  int trials       = 0;
  int lost_trials  = 0;
  int loss_printed = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR: %s (at %0.3f ns)", text, $realtime);
    end
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int resp;
    u_ahb.access(1'b1, address, data, 3'b010, unused, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("write %08h to 0x%03h answered %0d", data, address, resp));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int resp;
    u_ahb.access(1'b0, address, 32'h0, 3'b010, data, resp);
    if (resp != RESP_OKAY || $isunknown(data)) begin
      fail($sformatf("read of 0x%03h answered %0d with %08h", address, resp, data));
    end
  endtask

  // --------------------------------------------------------------------------
  // Symbol stream
  // --------------------------------------------------------------------------
  // Whole symbols in code order with sequence numbers that count on by one.
  // The gaps add up to the symbols missing since the last call.
  int checked_words = 0;
  int last_sequence = -1;

  task automatic check_stream(input int codes, output int missing);
    logic [31:0] word;
    int symbol_sequence;

    missing = 0;
    while (u_symbols.received_count - checked_words >= codes) begin
      symbol_sequence = int'(u_symbols.received[checked_words][25:22]);
      for (int j = 0; j < codes; j++) begin
        word = u_symbols.received[checked_words + j];
        if (int'(word[31:30]) != j || int'(word[25:22]) != symbol_sequence) begin
          fail($sformatf("symbol word %0d is %08h, where code %0d of sequence %0d was due", checked_words + j,
                         word, j, symbol_sequence));
        end
      end
      if (last_sequence >= 0) begin
        missing += (symbol_sequence - last_sequence - 1) & 15;
      end
      last_sequence = symbol_sequence;
      checked_words += codes;
    end
  endtask

  // --------------------------------------------------------------------------
  // Power-up
  // --------------------------------------------------------------------------
  // The order of the integration notes, with CODE_ENABLE programmed while
  // rst_adc_n is low. No finger is assigned, so the sample values do not
  // matter; the driver replays a short pattern and then drives zero.
  task automatic power_up(input logic [3:0] code_enable);
    logic [31:0] data;
    int resp;

    rst_core_n = 1'b0;
    rst_adc_n  = 1'b0;
    hresetn    = 1'b0;
    u_ahb.reset_bus();
    u_adc.stop();
    u_symbols.ready_level = 1;
    #200;

    for (int n = 0; n < 4096; n++) begin
      u_adc.samples[n] = 24'(32'(n + 1) * 32'h9E37_79B1 >> 8);
    end
    u_adc.sample_count = 4096;

    @(negedge hclk);
    hresetn = 1'b1;
    #7;
    rst_core_n = 1'b1;
    resp = RESP_ERROR;
    for (int i = 0; i < 20 && resp == RESP_ERROR; i++) begin
      u_ahb.access(1'b0, ADDR_ID, 32'h0, 3'b010, data, resp);
    end
    if (resp != RESP_OKAY || data !== ID_VALUE) begin
      fail($sformatf("ID reads %08h with response %0d after reset", data, resp));
    end

    // The finger count must be the one that the bench was given
    u_ahb.access(1'b0, ADDR_FINGER_STATUS + 12'(8 * FINGERS_PER_BANK - 4), 32'h0, 3'b010, data, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("FINGER_STATUS%0d answers %0d", 2 * FINGERS_PER_BANK - 1, resp));
    end
    u_ahb.access(1'b0, ADDR_FINGER_STATUS + 12'(8 * FINGERS_PER_BANK), 32'h0, 3'b010, data, resp);
    if (resp != RESP_ERROR) begin
      fail($sformatf("FINGER_STATUS%0d answers %0d, so the design has more than %0d fingers",
                     2 * FINGERS_PER_BANK, resp, 2 * FINGERS_PER_BANK));
    end

    reg_write(ADDR_CODE_ENABLE, 32'(code_enable));
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    u_adc.start();
    reg_write(ADDR_STATUS, STATUS_ADC_BREAK);
    reg_write(ADDR_CTRL, CTRL_RUN);
    reg_read(ADDR_STATUS, data);
    if (data !== 32'h0) begin
      fail($sformatf("STATUS reads %08h after ADC_BREAK was cleared", data));
    end

    // The stream is checked from the first due instant after the writes,
    // when no word of an earlier symbol is left
    wait_due();
    checked_words = u_symbols.received_count;
    last_sequence = -1;
  endtask

  // --------------------------------------------------------------------------
  // Trials
  // --------------------------------------------------------------------------
  task automatic wait_due();
    int seen;
    int waited;
    seen = due_count;
    waited = 0;
    while (due_count == seen && waited < DUE_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end
    if (due_count == seen) begin
      fail($sformatf("no symbol fell due in %0d cycles", DUE_TIMEOUT));
    end
  endtask

  // Cycles from a due instant to the last word of its symbol, with sym_ready high
  task automatic last_word_offset(input int codes, output int offset);
    int words;
    offset = 0;
    for (int symbol = 0; symbol < 3; symbol++) begin
      wait_due();
      words = u_symbols.received_count;
      while (u_symbols.received_count < words + codes && core_cycle < due_cycle + SYMBOL_CYCLES) begin
        @(negedge clk_core);
      end
      if (u_symbols.received_count < words + codes) begin
        fail($sformatf("symbol due at cycle %0d gave %0d of %0d words", due_cycle,
                       u_symbols.received_count - words, codes));
      end
      offset = (word_cycle - due_cycle > offset) ? int'(word_cycle - due_cycle) : offset;
    end
  endtask

  // One stall of `length` cycles from `phase` cycles after a due instant.
  // sym_ready is low for exactly `length` rising edges. With `waiting` set,
  // sym_ready falls in the due cycle of the symbol before, whose words then
  // wait whole in the FIFO when the counted stall starts: a decoder that
  // takes every word offered holds a whole symbol only while sym_ready is low.
  task automatic stall_trial(input int codes, input int phase, input int length, input bit waiting,
                             input bit quiet, output bit lost, output bit word_at_start);
    logic [31:0] drops;
    logic [31:0] status;
    longint stall_end;
    int missing;
    int held;

    wait_due();
    if (sym_valid !== 1'b0) begin
      fail($sformatf("a word is in the FIFO at the due instant of cycle %0d", due_cycle));
    end
    if (waiting) begin
      u_symbols.ready_level = 0;
      held = u_symbols.received_count;
      wait_due();
      if (u_symbols.received_count != held) begin
        fail("a word was taken while sym_ready was low");
      end
    end

    repeat (phase) @(negedge clk_core);
    word_at_start = (sym_valid === 1'b1);
    u_symbols.ready_level = 0;
    repeat (length) @(negedge clk_core);
    u_symbols.ready_level = 1;
    stall_end = core_cycle;
    if (sym_valid !== 1'b1) begin
      fail($sformatf("the FIFO is empty at the end of a stall of %0d cycles", length));
    end

    // A drop can only come while a due symbol waits for room, which ends
    // within ROOM_WAIT cycles of the stall
    repeat (DROP_SETTLE) @(negedge clk_core);
    reg_read(ADDR_SYMBOL_DROP_COUNT, drops);
    reg_read(ADDR_STATUS, status);

    // The symbol after any gap is in once the next due symbol has left
    wait_due();
    repeat (2 * SYMBOL_CYCLES / 8) @(negedge clk_core);
    check_stream(codes, missing);

    trials++;
    lost = (missing != 0) || (drops != 0) || ((status & STATUS_SYM_DROP) != 0);
    if (missing != int'(drops)) begin
      fail($sformatf("E %0d phase %0d stall %0d: %0d symbols missing, SYMBOL_DROP_COUNT %0d", codes, phase,
                     length, missing, drops));
    end
    if (lost) begin
      if (!quiet) begin
        lost_trials++;
        if (loss_printed < PRINT_LIMIT) begin
          $display("STALL LOSS E %0d phase %0d stall %0d%s: %0d symbols missing, SYMBOL_DROP_COUNT %0d, STATUS.SYM_DROP %0d, stall ended in cycle %0d",
                   codes, phase, length, waiting ? " with a symbol waiting" : "", missing, drops,
                   status[2], stall_end);
        end
        loss_printed++;
      end
      reg_write(ADDR_CTRL, CTRL_RUN | CTRL_CLEAR);
      reg_write(ADDR_STATUS, STATUS_SYM_DROP);
      reg_read(ADDR_SYMBOL_DROP_COUNT, drops);
      reg_read(ADDR_STATUS, status);
      if (drops != 0 || status != 0) begin
        fail($sformatf("SYMBOL_DROP_COUNT %0d and STATUS %08h after clearing", drops, status));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sweep at the stated limit
  // --------------------------------------------------------------------------
  int phase_step = 1;
  int rounds     = 2;

  task automatic sweep(input int codes, input int length, input bit waiting);
    int offset;
    int last_phase;
    int lost_count;
    int word_starts;
    int count;
    bit lost;
    bit word_at_start;

    last_word_offset(codes, offset);
    last_phase = offset + PHASE_MARGIN;
    lost_count = 0;
    word_starts = 0;
    count = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int phase = 0; phase <= last_phase; phase += phase_step) begin
        stall_trial(codes, phase, length, waiting, 1'b0, lost, word_at_start);
        lost_count += lost;
        word_starts += word_at_start;
        count++;
      end
    end
    $display("STALL E %0d stall %0d%s: last word %0d cycles after the due instant, phases 0 to %0d step %0d, %0d rounds, %0d trials, %0d with a word in the FIFO at the start, %0d lost symbols",
             codes, length, waiting ? " with a symbol waiting" : "", offset, last_phase, phase_step, rounds,
             count, word_starts, lost_count);
  endtask

  // --------------------------------------------------------------------------
  // Longest stall without loss
  // --------------------------------------------------------------------------
  // Loss grows with the stall's length at a given phase, so each phase starts
  // from the figure of the one before and steps until the outcome turns.
  task automatic search(input int codes, input int stated, input bit waiting, output int worst,
                        output int worst_phase);
    int offset;
    int last_phase;
    int length;
    int low;
    int high;
    int middle;
    bit lost;
    bit word_at_start;

    last_word_offset(codes, offset);
    last_phase = offset + PHASE_MARGIN;
    worst = -1;
    worst_phase = 0;
    length = -1;
    for (int phase = 0; phase <= last_phase; phase += phase_step) begin
      if (length < 0) begin
        low = stated - SEARCH_SPAN;
        high = stated + SEARCH_SPAN;
        stall_trial(codes, phase, low, waiting, 1'b1, lost, word_at_start);
        if (lost) begin
          fail($sformatf("E %0d phase %0d: a stall of %0d cycles already loses a symbol", codes, phase, low));
        end
        stall_trial(codes, phase, high, waiting, 1'b1, lost, word_at_start);
        if (!lost) begin
          fail($sformatf("E %0d phase %0d: a stall of %0d cycles loses nothing", codes, phase, high));
        end
        while (high - low > 1) begin
          middle = (low + high) / 2;
          stall_trial(codes, phase, middle, waiting, 1'b1, lost, word_at_start);
          if (lost) high = middle;
          else low = middle;
        end
        length = low;
      end else begin
        stall_trial(codes, phase, length, waiting, 1'b1, lost, word_at_start);
        if (lost) begin
          while (lost && length > 1) begin
            length--;
            stall_trial(codes, phase, length, waiting, 1'b1, lost, word_at_start);
          end
        end else begin
          while (!lost) begin
            stall_trial(codes, phase, length + 1, waiting, 1'b1, lost, word_at_start);
            if (!lost) length++;
          end
        end
      end
      if (worst < 0 || length < worst) begin
        worst = length;
        worst_phase = phase;
      end
    end
    $display("STALL LIMIT E %0d%s: longest stall without loss %0d cycles at the worst phase %0d, stated %0d, phases 0 to %0d step %0d",
             codes, waiting ? " with a symbol waiting" : "", worst, worst_phase, stated, last_phase, phase_step);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  localparam logic [3:0] CODE_MASKS [4] = '{4'hF, 4'h7, 4'h3, 4'h1};

  initial begin
    logic [31:0] data;
    int codes;
    int stated;
    int worst;
    int worst_phase;
    int missing;
    int limits_short;
    bit search_mode;

    if ($value$plusargs("phase_step=%d", phase_step) && phase_step < 1) begin
      phase_step = 1;
    end
    if ($value$plusargs("rounds=%d", rounds) && rounds < 1) begin
      rounds = 1;
    end
    search_mode = $test$plusargs("search");
    limits_short = 0;
    $display("STALL bench: %0d fingers, %s, phase step %0d", 2 * FINGERS_PER_BANK,
             search_mode ? "search of the longest stall" : "sweep at the stated limits", phase_step);

    foreach (CODE_MASKS[i]) begin
      codes = $countones(CODE_MASKS[i]);
      stated = (FIFO_WORDS / codes) * SYMBOL_CYCLES - 8;
      power_up(CODE_MASKS[i]);

      if (search_mode) begin
        search(codes, stated, 1'b0, worst, worst_phase);
        limits_short += (worst < stated);
        if (codes == 4) begin
          search(codes, WAITING_LENGTH, 1'b1, worst, worst_phase);
          limits_short += (worst < WAITING_LENGTH);
        end
      end else begin
        sweep(codes, stated, 1'b0);
        if (codes == 4) begin
          sweep(codes, WAITING_LENGTH, 1'b1);
        end
      end

      // Counters at the end of each setting
      check_stream(codes, missing);
      if (!search_mode && missing != 0) begin
        fail($sformatf("%0d symbols missing at the end of E %0d", missing, codes));
      end
      reg_read(ADDR_SYMBOL_DROP_COUNT, data);
      if (!search_mode && data != 0) begin
        fail($sformatf("SYMBOL_DROP_COUNT reads %0d at the end of E %0d", data, codes));
      end
      reg_read(ADDR_STATUS, data);
      if (!search_mode && (data & STATUS_SYM_DROP) != 0) begin
        fail($sformatf("STATUS.SYM_DROP set at the end of E %0d", codes));
      end
      wait_due();
      repeat (SYMBOL_CYCLES / 4) @(negedge clk_core);
    end

    if (search_mode) begin
      if (errors == 0 && limits_short == 0) begin
        $display("STALL PASS: every limit found at or above the stated one, %0d trials, %0d fingers", trials,
                 2 * FINGERS_PER_BANK);
      end else begin
        $display("STALL FAIL: %0d limits below the stated ones, %0d errors, %0d trials", limits_short, errors, trials);
        $error("stall limits below the stated ones");
      end
    end else begin
      if (errors == 0 && lost_trials == 0) begin
        $display("STALL PASS: no symbol lost in %0d trials, %0d fingers", trials, 2 * FINGERS_PER_BANK);
      end else begin
        $display("STALL FAIL: %0d of %0d trials lost symbols, %0d errors, %0d fingers", lost_trials, trials, errors,
                 2 * FINGERS_PER_BANK);
        $error("symbols lost within the stated stall limits");
      end
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100ms;
    $display("STALL FAIL: watchdog expired at core cycle %0d", core_cycle);
    $fatal(1, "watchdog expired");
  end

endmodule
