// =============================================================================
// noia_rake_eco_tb.sv : self-checking top-level testbench of release 1.3
// =============================================================================
// The bench of release 1.2 (noia_rake_tb.sv, which stays as it was), with the
// cases of the merged-path retirement: further cases after a run's own
// (+then=), clocks restarted from a new origin for each, and field pairs that
// must read equal. The ECO's design file runs it on the patched RTL.
`timescale 1ns/1ps

// Release 1.3 adds MERGE_RETIRE to CTRL, and its design file sets 32'h5 here
`ifndef CTRL_RW_MASK
`define CTRL_RW_MASK 32'h0000_0001
`endif

module noia_rake_eco_tb;

    // =========================================================================
    // Register map
    // =========================================================================
    localparam logic [11:0] ADDR_ID                  = 12'h000;
    localparam logic [11:0] ADDR_CTRL                = 12'h004;
    localparam logic [11:0] ADDR_STATUS              = 12'h008;
    localparam logic [11:0] ADDR_COMBINE_DELAY       = 12'h00C;
    localparam logic [11:0] ADDR_CODE_SELECT         = 12'h010;
    localparam logic [11:0] ADDR_CODE_ENABLE         = 12'h014;
    localparam logic [11:0] ADDR_SCRAMBLE_SEED       = 12'h018;
    localparam logic [11:0] ADDR_CARRIER_GAIN        = 12'h01C;
    localparam logic [11:0] ADDR_CODE_LOOP_THRESHOLD = 12'h020;
    localparam logic [11:0] ADDR_LOCK_THRESHOLD      = 12'h024;
    localparam logic [11:0] ADDR_ENGINE_CONTROL      = 12'h028;
    localparam logic [11:0] ADDR_OUTPUT_SHIFT        = 12'h02C;
    localparam logic [11:0] ADDR_TIMELINE            = 12'h030;
    localparam logic [11:0] ADDR_FIFO_OVERFLOW_COUNT = 12'h034;
    localparam logic [11:0] ADDR_SYMBOL_DROP_COUNT   = 12'h038;
    localparam logic [11:0] ADDR_ALLOC_COUNTS        = 12'h03C;
    localparam logic [11:0] ADDR_ALLOC_EVENTS        = 12'h040;
    localparam logic [11:0] ADDR_FINGER_STATUS       = 12'h080;

    localparam logic [31:0] ID_VALUE = 32'h5241_4B01;

    localparam logic [31:0] STATUS_ADC_BREAK     = 32'h1;
    localparam logic [31:0] STATUS_FIFO_OVERFLOW = 32'h2;
    localparam logic [31:0] STATUS_SYM_DROP      = 32'h4;

    // Read-write registers with their masks and reset values. CODE_SELECT
    // keeps its reserved bits, so that every bit of ahb_hwdata is read.
    localparam int NUM_RW = 10;
    localparam logic [11:0] RW_ADDR [NUM_RW] = '{
        ADDR_CTRL, ADDR_COMBINE_DELAY, ADDR_CODE_SELECT, ADDR_CODE_ENABLE, ADDR_SCRAMBLE_SEED,
        ADDR_CARRIER_GAIN, ADDR_CODE_LOOP_THRESHOLD, ADDR_LOCK_THRESHOLD, ADDR_ENGINE_CONTROL, ADDR_OUTPUT_SHIFT};
    localparam logic [31:0] RW_MASK [NUM_RW] = '{
        `CTRL_RW_MASK, 32'h0000_3FFF, 32'hFFFF_FFFF, 32'h0000_000F, 32'h0000_03FF,
        32'h0000_0F0F, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_1F07, 32'h0000_001F};
    localparam logic [31:0] RW_RESET [NUM_RW] = '{
        32'h0000_0000, 32'h0000_1000, 32'h0403_0201, 32'h0000_000F, 32'h0000_03FF,
        32'h0000_0C08, 32'h0000_1000, 32'h0000_0200, 32'h0000_0E02, 32'h0000_000A};
    localparam string RW_NAME [NUM_RW] = '{
        "CTRL", "COMBINE_DELAY", "CODE_SELECT", "CODE_ENABLE", "SCRAMBLE_SEED",
        "CARRIER_GAIN", "CODE_LOOP_THRESHOLD", "LOCK_THRESHOLD", "ENGINE_CONTROL", "OUTPUT_SHIFT"};

    localparam int RESP_OKAY    = 0;
    localparam int RESP_ERROR   = 1;
    localparam int RESP_ABORTED = 2;
    localparam int RESP_TIMEOUT = 3;

    // =========================================================================
    // Clocks
    // =========================================================================
    logic clk_core = 1'b0;
    logic clk_adc  = 1'b0;
    logic hclk     = 1'b0;
    logic scan_clk = 1'b0;

    longint core_period_ps = 12207;
    longint adc_period_ps  = 30517;
    longint hclk_period_ps = 20000;
    longint scan_period_ps = 50000;
    longint core_first_ps  = 5000;
    longint adc_first_ps   = 9000;
    longint hclk_first_ps  = 3000;
    bit clocks_configured = 0;

    function automatic real ps_to_ns(input longint ps);
        return real'(ps) / 1000.0;
    endfunction

    // A run that takes several vector sets holds the clocks between them and
    // starts them again from a new origin, so that every set meets the clock
    // phases that the model gave it.
    bit clocks_held = 0;
    longint clock_origin_ps = 0;

    function automatic real origin_ns();
        return ps_to_ns(clock_origin_ps);
    endfunction

    // Delay from now to a clock's first rising edge after the origin
    function automatic real until_first_edge(input longint first_ps);
        return ps_to_ns(clock_origin_ps + first_ps) - $realtime;
    endfunction

    initial begin
        forever begin
            wait (clocks_configured && !clocks_held);
            #(until_first_edge(core_first_ps));
            while (!clocks_held) begin
                clk_core = 1'b1;
                #(ps_to_ns(core_period_ps / 2));
                clk_core = 1'b0;
                #(ps_to_ns(core_period_ps - core_period_ps / 2));
            end
        end
    end

    initial begin
        forever begin
            wait (clocks_configured && !clocks_held);
            #(until_first_edge(adc_first_ps));
            while (!clocks_held) begin
                clk_adc = 1'b1;
                #(ps_to_ns(adc_period_ps / 2));
                clk_adc = 1'b0;
                #(ps_to_ns(adc_period_ps - adc_period_ps / 2));
            end
        end
    end

    initial begin
        forever begin
            wait (clocks_configured && !clocks_held);
            #(until_first_edge(hclk_first_ps));
            while (!clocks_held) begin
                hclk = 1'b1;
                #(ps_to_ns(hclk_period_ps / 2));
                hclk = 1'b0;
                #(ps_to_ns(hclk_period_ps - hclk_period_ps / 2));
            end
        end
    end

    // scan_clk alone can also be stopped, low after its falling edge
    bit scan_clk_held = 0;

    initial begin
        forever begin
            wait (clocks_configured && !clocks_held && !scan_clk_held);
            #(until_first_edge(scan_period_ps / 2));
            while (!clocks_held && !scan_clk_held) begin
                scan_clk = 1'b1;
                #(ps_to_ns(scan_period_ps / 2));
                scan_clk = 1'b0;
                #(ps_to_ns(scan_period_ps - scan_period_ps / 2));
            end
        end
    end

    // Core cycle counter, read by the checks
    longint core_cycle = 0;
    always @(posedge clk_core)
        core_cycle++;

    // =========================================================================
    // Design under test
    // =========================================================================
    // Resets fall just after time 0, before any clock edge, so that
    // asynchronous resets see an edge in every simulator.
    logic        rst_core_n = 1'b1;
    logic        rst_adc_n  = 1'b1;
    logic        hresetn    = 1'b1;

    initial begin
        #0.1;
        rst_core_n = 1'b0;
        rst_adc_n  = 1'b0;
        hresetn    = 1'b0;
    end
    logic        test_mode  = 1'b0;
    logic        scan_en    = 1'b0;
    logic [7:0]  scan_in    = '0;
    logic [7:0]  scan_out;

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

    logic        srch_valid;
    logic        srch_ready;
    logic [31:0] srch_data;
    logic        srch_epoch;

    logic        sym_valid;
    logic        sym_ready;
    logic [31:0] sym_data;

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
        .ahb_hready    (ahb_hreadyout),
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

    // =========================================================================
    // Bench components
    // =========================================================================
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

    rake_tb_adc_driver u_adc (
        .clk_adc    (clk_adc),
        .adc_sample (adc_sample)
    );

    rake_tb_search_driver u_search (
        .clk_core     (clk_core),
        .srch_valid   (srch_valid),
        .srch_ready   (srch_ready),
        .srch_data    (srch_data),
        .driven_index (u_adc.driven_index)
    );

    rake_tb_symbol_monitor u_symbols (
        .clk_core  (clk_core),
        .sym_valid (sym_valid),
        .sym_ready (sym_ready),
        .sym_data  (sym_data)
    );

    // =========================================================================
    // Verdict
    // =========================================================================
    int errors = 0;
    string test_name = "";

    task automatic fail(input string text);
        errors++;
        if (errors <= 60)
            $display("BENCH FAIL: %s (at %0.3f ns)", text, $realtime);
    endtask

    task automatic note(input string text);
        $display("note: %s", text);
    endtask

    task automatic finish_run();
        int total;
        total = errors + u_ahb.protocol_errors + u_symbols.mismatches;
        $display("run %s ended at %0.3f us simulated, core cycle %0d", test_name, $realtime / 1000.0, core_cycle);
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors (%0d bench, %0d bus protocol, %0d symbol)", total, errors,
                     u_ahb.protocol_errors, u_symbols.mismatches);
        end
        $finish;
    endtask

    // Watchdog in simulated time
    realtime watchdog_ns = 1.0e6;

    initial begin
        wait (clocks_configured);
        while ($realtime < watchdog_ns)
            #(watchdog_ns - $realtime);
        fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_ns / 1000.0));
        finish_run();
    end

    // A one-cycle strobe: srch_epoch never stays high for two cycles
    logic srch_epoch_last = 1'b0;
    longint epoch_count = 0;
    longint epoch_last_cycle = 0;
    always @(posedge clk_core) begin
        if (rst_core_n && !test_mode && srch_epoch === 1'bx)
            fail("srch_epoch unknown after reset");
        if (srch_epoch === 1'b1 && !test_mode) begin
            if (srch_epoch_last === 1'b1)
                fail("srch_epoch high for two cycles");
            epoch_count++;
            epoch_last_cycle = core_cycle;
        end
        srch_epoch_last = srch_epoch;
    end

    // No output is unknown once its domain is out of reset
    always @(posedge clk_core) begin
        if (rst_core_n && core_cycle > 8 && clocks_configured && !test_mode) begin
            if ($isunknown(sym_valid) || $isunknown(srch_ready))
                fail("sym_valid or srch_ready unknown");
            if (sym_valid === 1'b1 && $isunknown(sym_data))
                fail("sym_data unknown while sym_valid is high");
        end
    end

    int hreset_edges = 0;
    always @(posedge hclk) begin
        hreset_edges = hresetn ? 0 : hreset_edges + 1;
        if (hresetn && !test_mode && $isunknown({ahb_hreadyout, ahb_hresp}))
            fail("ahb_hreadyout or ahb_hresp unknown");
        if (hreset_edges > 1 && !test_mode && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
            fail($sformatf("hresetn low, yet ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    end

    always @(posedge scan_clk) begin
        if (clocks_configured && !test_mode && scan_out !== 8'h00)
            fail($sformatf("scan_out is %02h outside test mode", scan_out));
    end

    // Outputs change only just after a rising edge of their clock. Each group
    // is sampled 1 ns after a rising edge and compared 1 ns after the falling
    // edge that follows. A reset that falls in between excuses the group,
    // because the resets assert asynchronously.
    localparam realtime SETTLE_NS = 1.0;

    logic [34:0] core_outputs_after_rise;
    bit core_outputs_judged = 0;
    bit core_reset_fell = 0;

    always @(negedge rst_core_n)
        core_reset_fell = 1;

    always @(posedge clk_core) begin
        #(SETTLE_NS);
        core_outputs_after_rise = {srch_ready, srch_epoch, sym_valid, sym_data};
        core_outputs_judged = clocks_configured && rst_core_n && !test_mode;
        core_reset_fell = 0;
    end

    always @(negedge clk_core) begin
        #(SETTLE_NS);
        if (core_outputs_judged && rst_core_n && !test_mode && !core_reset_fell
                && {srch_ready, srch_epoch, sym_valid, sym_data} !== core_outputs_after_rise)
            fail($sformatf("clk_core outputs changed between edges: srch_ready srch_epoch sym_valid sym_data %b %b %b %08h after the rising edge, %b %b %b %08h after the falling edge",
                           core_outputs_after_rise[34], core_outputs_after_rise[33], core_outputs_after_rise[32],
                           core_outputs_after_rise[31:0], srch_ready, srch_epoch, sym_valid, sym_data));
    end

    logic [33:0] ahb_outputs_after_rise;
    bit ahb_outputs_judged = 0;
    bit ahb_reset_fell = 0;

    always @(negedge hresetn)
        ahb_reset_fell = 1;

    always @(posedge hclk) begin
        #(SETTLE_NS);
        ahb_outputs_after_rise = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
        ahb_outputs_judged = clocks_configured && hresetn && !test_mode;
        ahb_reset_fell = 0;
    end

    always @(negedge hclk) begin
        #(SETTLE_NS);
        if (ahb_outputs_judged && hresetn && !test_mode && !ahb_reset_fell
                && {ahb_hreadyout, ahb_hresp, ahb_hrdata} !== ahb_outputs_after_rise)
            fail($sformatf("hclk outputs changed between edges: ahb_hreadyout ahb_hresp ahb_hrdata %b %b %08h after the rising edge, %b %b %08h after the falling edge",
                           ahb_outputs_after_rise[33], ahb_outputs_after_rise[32], ahb_outputs_after_rise[31:0],
                           ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end

    // =========================================================================
    // Time tasks
    // =========================================================================
    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic hclk_cycles(input int count);
        repeat (count) @(posedge hclk);
    endtask

    task automatic wait_until_ns(input realtime when_ns);
        if ($realtime < when_ns)
            #(when_ns - $realtime);
    endtask

    // =========================================================================
    // Register access
    // =========================================================================
    function automatic string resp_name(input int resp);
        case (resp)
            RESP_OKAY:    return "OKAY";
            RESP_ERROR:   return "ERROR";
            RESP_ABORTED: return "aborted by reset";
            default:      return "stalled";
        endcase
    endfunction

    function automatic string reg_name(input logic [11:0] addr);
        for (int i = 0; i < NUM_RW; i++)
            if (RW_ADDR[i] == addr)
                return RW_NAME[i];
        case (addr)
            ADDR_ID:                  return "ID";
            ADDR_STATUS:              return "STATUS";
            ADDR_TIMELINE:            return "TIMELINE";
            ADDR_FIFO_OVERFLOW_COUNT: return "FIFO_OVERFLOW_COUNT";
            ADDR_SYMBOL_DROP_COUNT:   return "SYMBOL_DROP_COUNT";
            ADDR_ALLOC_COUNTS:        return "ALLOC_COUNTS";
            ADDR_ALLOC_EVENTS:        return "ALLOC_EVENTS";
            default: begin
                if (addr >= ADDR_FINGER_STATUS && addr < ADDR_FINGER_STATUS + 12'h040)
                    return $sformatf("FINGER_STATUS%0d", (addr - ADDR_FINGER_STATUS) / 4);
                return $sformatf("0x%03h", addr);
            end
        endcase
    endfunction

    task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        int resp;
        u_ahb.access(1'b1, addr, data, 3'b010, rdata, resp);
        if (resp != RESP_OKAY)
            fail($sformatf("write %08h to %s answered %s", data, reg_name(addr), resp_name(resp)));
    endtask

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
        int resp;
        u_ahb.access(1'b0, addr, 32'h0, 3'b010, data, resp);
        if (resp != RESP_OKAY)
            fail($sformatf("read of %s answered %s", reg_name(addr), resp_name(resp)));
        else if ($isunknown(data))
            fail($sformatf("read of %s returned unknown bits %08h", reg_name(addr), data));
    endtask

    task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                              input string context_text);
        logic [31:0] data;
        reg_read(addr, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("%s: %s reads %08h, expected %08h under mask %08h", context_text, reg_name(addr),
                           data, value, mask));
    endtask

    // Read every read-write register against a list of expected values
    task automatic check_rw(input logic [31:0] expected [NUM_RW], input string context_text);
        for (int i = 0; i < NUM_RW; i++)
            reg_expect(RW_ADDR[i], expected[i], 32'hFFFF_FFFF, context_text);
    endtask

    // =========================================================================
    // Reset tasks
    // =========================================================================
    // The fabric releases hresetn just after an hclk edge
    task automatic release_hresetn();
        @(negedge hclk);
        hresetn = 1'b1;
    endtask

    task automatic assert_hresetn();
        hresetn = 1'b0;
        u_ahb.reset_bus();
    endtask

    // Wait until core accesses are answered, polling the ID register
    task automatic wait_core_ready(input int limit_tries);
        logic [31:0] rdata;
        int resp;
        for (int i = 0; i < limit_tries; i++) begin
            u_ahb.access(1'b0, ADDR_ID, 32'h0, 3'b010, rdata, resp);
            if (resp == RESP_OKAY) begin
                if (rdata !== ID_VALUE)
                    fail($sformatf("ID reads %08h", rdata));
                return;
            end
            if (resp != RESP_ERROR) begin
                fail($sformatf("ID read after reset answered %s", resp_name(resp)));
                return;
            end
        end
        fail($sformatf("core registers still answer ERROR after %0d tries", limit_tries));
    endtask

    // The finger count follows FINGERS_PER_BANK, so it is found from the
    // first FINGER_STATUS offset that answers ERROR.
    int finger_count = 0;

    task automatic discover_fingers();
        logic [31:0] rdata;
        int resp;
        finger_count = 0;
        for (int f = 0; f <= 12; f++) begin
            u_ahb.access(1'b0, ADDR_FINGER_STATUS + 12'(4 * f), 32'h0, 3'b010, rdata, resp);
            if (resp == RESP_ERROR) begin
                finger_count = f;
                break;
            end
            if (resp != RESP_OKAY) begin
                fail($sformatf("FINGER_STATUS%0d read answered %s", f, resp_name(resp)));
                break;
            end
        end
        if (finger_count != 6 && finger_count != 8 && finger_count != 10)
            fail($sformatf("%0d FINGER_STATUS registers answer, not 2 x 3, 4 or 5", finger_count));
        else
            note($sformatf("%0d fingers", finger_count));
    endtask

    task automatic default_bring_up();
        clocks_configured = 1;
        #100;
        rst_adc_n = 1'b1;
        #50;
        rst_core_n = 1'b1;
        release_hresetn();
        u_adc.start();
        wait_core_ready(20);
    endtask

    // =========================================================================
    // Run: registers
    // =========================================================================
    logic [31:0] rw_now [NUM_RW];

    task automatic expect_resp(input int resp, input int wanted, input string what);
        if (resp != wanted)
            fail($sformatf("%s answered %s, expected %s", what, resp_name(resp), resp_name(wanted)));
    endtask

    task automatic access_expect(input logic write, input logic [11:0] addr, input logic [2:0] size,
                                 input int wanted, input string what);
        logic [31:0] rdata;
        int resp;
        u_ahb.access(write, addr, 32'hFFFF_FFFF, size, rdata, resp);
        expect_resp(resp, wanted, what);
    endtask

    // Whole symbols in order, sequence numbers counting on by one plus drops
    task automatic check_symbol_stream(input int first, input int last, output int missing_symbols);
        int expected_seq;
        int group_code;
        logic [31:0] word;
        missing_symbols = 0;
        expected_seq = -1;
        group_code = 0;
        for (int i = first; i < last; i++) begin
            word = u_symbols.received[i];
            if (int'(word[31:30]) != group_code) begin
                fail($sformatf("symbol word %0d carries code %0d where code %0d was due: %08h", i, word[31:30],
                               group_code, word));
                return;
            end
            if (group_code == 0) begin
                if (expected_seq >= 0 && int'(word[25:22]) != expected_seq) begin
                    missing_symbols += (int'(word[25:22]) - expected_seq) & 15;
                end
                expected_seq = (int'(word[25:22]) + 1) & 15;
            end else if (int'(word[25:22]) != ((expected_seq - 1) & 15)) begin
                fail($sformatf("symbol word %0d changes sequence number inside a symbol: %08h", i, word));
                return;
            end
            group_code = (group_code + 1) & 3;
        end
    endtask

    task automatic test_registers();
        logic [31:0] data;
        logic [31:0] data2;
        logic [31:0] prior;
        int resp;
        int missing;
        int words_before;
        longint core_nominal_ps;

        // -----------------------------------------------------------------
        // Retire trials, first because they start from power-on
        // -----------------------------------------------------------------
        watchdog_ns = 800000.0;
        core_nominal_ps = core_period_ps;
        retire_step_trials();
        return_to_power_on(core_nominal_ps);

        // -----------------------------------------------------------------
        // Core in reset: ERROR, ports quiet
        // -----------------------------------------------------------------
        #100;
        rst_adc_n = 1'b1;
        release_hresetn();
        u_adc.start();
        access_expect(1'b0, ADDR_ID, 3'b010, RESP_ERROR, "ID read in the first cycle after hresetn, core in reset");
        access_expect(1'b1, ADDR_COMBINE_DELAY, 3'b010, RESP_ERROR, "write while the core is in reset");
        if (srch_ready !== 1'b0 || sym_valid !== 1'b0 || srch_epoch !== 1'b0)
            fail($sformatf("core in reset, yet srch_ready %b sym_valid %b srch_epoch %b", srch_ready, sym_valid,
                           srch_epoch));

        @(negedge clk_core);
        rst_core_n = 1'b1;
        @(negedge hclk);
        u_ahb.access_now(1'b0, ADDR_ID, 32'h0, 3'b010, data, resp);
        expect_resp(resp, RESP_ERROR, "ID read in the first hclk cycle after rst_core_n release");
        wait_core_ready(20);
        discover_fingers();

        // -----------------------------------------------------------------
        // Reset values
        // -----------------------------------------------------------------
        reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "reset value");
        check_rw(RW_RESET, "reset value");
        reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "reset value with rst_adc_n high throughout");
        reg_expect(ADDR_FIFO_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "reset value");
        reg_expect(ADDR_SYMBOL_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "reset value");
        reg_expect(ADDR_ALLOC_COUNTS, 32'h0, 32'hFFFF_FFFF, "reset value");
        reg_expect(ADDR_ALLOC_EVENTS, 32'h0, 32'hFFFF_FFFF, "reset value");
        for (int f = 0; f < finger_count; f++)
            reg_expect(ADDR_FINGER_STATUS + 12'(4 * f), 32'h0, 32'hFFC0_0007, "idle finger after reset");

        // The timeline runs on samples
        reg_read(ADDR_TIMELINE, data);
        core_cycles(250);
        reg_read(ADDR_TIMELINE, data2);
        if ((data | data2) & 32'hFFFF_C000)
            fail($sformatf("TIMELINE has bits above 13 set: %08h %08h", data, data2));
        if (((data2 - data) & 32'h3FFF) < 90 || ((data2 - data) & 32'h3FFF) > 130)
            fail($sformatf("TIMELINE moved from %0d to %0d in 250 core cycles plus two reads", data, data2));
        if (srch_ready !== 1'b0)
            fail("srch_ready high with CTRL.RUN clear");

        // -----------------------------------------------------------------
        // Read-write masks
        // -----------------------------------------------------------------
        for (int i = 0; i < NUM_RW; i++) begin
            reg_write(RW_ADDR[i], 32'hFFFF_FFFF);
            reg_expect(RW_ADDR[i], RW_MASK[i], 32'hFFFF_FFFF, "after writing all ones");
            reg_write(RW_ADDR[i], 32'h0);
            reg_expect(RW_ADDR[i], 32'h0, 32'hFFFF_FFFF, "after writing zero");
            reg_write(RW_ADDR[i], 32'hA5C3_5A3C);
            reg_expect(RW_ADDR[i], 32'hA5C3_5A3C & RW_MASK[i], 32'hFFFF_FFFF, "after writing a pattern");
            reg_write(RW_ADDR[i], RW_RESET[i]);
        end
        check_rw(RW_RESET, "restored");
        rw_now = RW_RESET;

        // -----------------------------------------------------------------
        // Read-only registers ignore writes
        // -----------------------------------------------------------------
        begin
            logic [11:0] read_only [6] = '{ADDR_ID, ADDR_STATUS, ADDR_FIFO_OVERFLOW_COUNT, ADDR_SYMBOL_DROP_COUNT,
                                            ADDR_ALLOC_COUNTS, ADDR_ALLOC_EVENTS};
            for (int i = 0; i < 6; i++) begin
                reg_read(read_only[i], prior);
                if (read_only[i] == ADDR_STATUS)
                    reg_write(read_only[i], 32'hFFFF_FFF8);
                else
                    reg_write(read_only[i], 32'hFFFF_FFFF);
                reg_expect(read_only[i], prior, 32'hFFFF_FFFF, "after a write to a read-only register");
            end
            for (int f = 0; f < finger_count; f++) begin
                reg_write(ADDR_FINGER_STATUS + 12'(4 * f), 32'hFFFF_FFFF);
                reg_expect(ADDR_FINGER_STATUS + 12'(4 * f), 32'h0, 32'hFFC0_0007, "after a write to FINGER_STATUS");
            end
            check_rw(rw_now, "after writes to read-only registers");
        end

        // -----------------------------------------------------------------
        // ERROR for size, alignment and unmapped offsets
        // -----------------------------------------------------------------
        for (int size = 0; size < 8; size++) begin
            if (size == 2)
                continue;
            access_expect(1'b1, ADDR_COMBINE_DELAY, 3'(size), RESP_ERROR, $sformatf("write with hsize %0d", size));
            access_expect(1'b0, ADDR_COMBINE_DELAY, 3'(size), RESP_ERROR, $sformatf("read with hsize %0d", size));
            access_expect(1'b0, ADDR_ID, 3'(size), RESP_ERROR, $sformatf("ID read with hsize %0d", size));
        end
        for (int offset = 1; offset < 4; offset++) begin
            access_expect(1'b1, ADDR_COMBINE_DELAY + 12'(offset), 3'b010, RESP_ERROR,
                          $sformatf("unaligned write to 0x%03h", ADDR_COMBINE_DELAY + 12'(offset)));
            access_expect(1'b0, ADDR_CODE_SELECT + 12'(offset), 3'b010, RESP_ERROR,
                          $sformatf("unaligned read of 0x%03h", ADDR_CODE_SELECT + 12'(offset)));
        end
        begin
            logic [11:0] unmapped [12] = '{12'h044, 12'h048, 12'h07C, 12'h0FC, 12'h100, 12'h10C, 12'h20C,
                                           12'h40C, 12'h80C, 12'hC04, 12'hFFC, 12'h000};
            unmapped[11] = ADDR_FINGER_STATUS + 12'(4 * finger_count);
            for (int i = 0; i < 12; i++) begin
                access_expect(1'b1, unmapped[i], 3'b010, RESP_ERROR, $sformatf("write to unmapped 0x%03h", unmapped[i]));
                access_expect(1'b0, unmapped[i], 3'b010, RESP_ERROR, $sformatf("read of unmapped 0x%03h", unmapped[i]));
            end
        end
        check_rw(rw_now, "after ERROR accesses");

        // -----------------------------------------------------------------
        // BUSY and IDLE transfers, and an unselected slave
        // -----------------------------------------------------------------
        @(negedge hclk);
        u_ahb.push(1'b1, ADDR_COMBINE_DELAY, 32'h0000_0123, 3'b010, 2'b01);
        u_ahb.push(1'b1, ADDR_SCRAMBLE_SEED, 32'h0000_0155, 3'b010, 2'b00);
        u_ahb.push(1'b1, ADDR_CODE_ENABLE, 32'h0000_0003, 3'b010, 2'b10, 1'b0);
        u_ahb.push(1'b1, ADDR_LOCK_THRESHOLD, 32'h0000_0077, 3'b010, 2'b01);
        u_ahb.push(1'b0, ADDR_COMBINE_DELAY, 32'h0, 3'b010);
        u_ahb.execute();
        for (int i = 0; i < 4; i++)
            if (u_ahb.result_resp[i] != RESP_ABORTED)
                fail($sformatf("BUSY, IDLE or unselected transfer %0d got a data phase", i));
        expect_resp(u_ahb.result_resp[4], RESP_OKAY, "read after BUSY");
        if (u_ahb.result_rdata[4] !== rw_now[1])
            fail($sformatf("COMBINE_DELAY reads %08h after a BUSY write", u_ahb.result_rdata[4]));
        check_rw(rw_now, "after BUSY, IDLE and unselected writes");

        // -----------------------------------------------------------------
        // Back-to-back transfers
        // -----------------------------------------------------------------
        @(negedge hclk);
        u_ahb.push(1'b1, ADDR_CODE_SELECT, 32'h1122_3344);
        u_ahb.push(1'b0, ADDR_CODE_SELECT, 32'h0);
        u_ahb.push(1'b1, ADDR_SCRAMBLE_SEED, 32'h0000_02A5);
        u_ahb.push(1'b0, ADDR_SCRAMBLE_SEED, 32'h0);
        u_ahb.push(1'b0, ADDR_CODE_SELECT, 32'h0);
        u_ahb.push(1'b1, ADDR_COMBINE_DELAY, 32'h0000_0555, 3'b001);
        u_ahb.push(1'b0, ADDR_COMBINE_DELAY, 32'h0);
        u_ahb.push(1'b0, ADDR_ID, 32'h0);
        u_ahb.push(1'b1, ADDR_LOCK_THRESHOLD, 32'h0000_1234);
        u_ahb.push(1'b1, ADDR_CODE_LOOP_THRESHOLD, 32'h0000_4321);
        u_ahb.push(1'b0, ADDR_LOCK_THRESHOLD, 32'h0);
        u_ahb.push(1'b0, ADDR_CODE_LOOP_THRESHOLD, 32'h0);
        u_ahb.push(1'b0, 12'h07C, 32'h0);
        u_ahb.push(1'b0, ADDR_OUTPUT_SHIFT, 32'h0);
        u_ahb.execute();
        begin
            int          wanted_resp  [14] = '{0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 1, 0};
            bit          wanted_read  [14] = '{0, 1, 0, 1, 1, 0, 1, 1, 0, 0, 1, 1, 0, 1};
            logic [31:0] wanted_rdata [14] = '{0, 32'h1122_3344, 0, 32'h0000_02A5,
                                               32'h1122_3344, 0, rw_now[1], ID_VALUE, 0, 0,
                                               32'h0000_1234, 32'h0000_4321, 0, rw_now[9]};
            for (int i = 0; i < 14; i++) begin
                if (u_ahb.result_resp[i] != wanted_resp[i])
                    fail($sformatf("back-to-back transfer %0d answered %s", i, resp_name(u_ahb.result_resp[i])));
                else if (wanted_read[i] && u_ahb.result_rdata[i] !== wanted_rdata[i])
                    fail($sformatf("back-to-back read %0d returned %08h, expected %08h", i, u_ahb.result_rdata[i],
                                   wanted_rdata[i]));
            end
        end
        rw_now[2] = 32'h1122_3344;
        rw_now[4] = 32'h0000_02A5;
        rw_now[6] = 32'h0000_4321;
        rw_now[7] = 32'h0000_1234;
        check_rw(rw_now, "after back-to-back transfers");
        for (int i = 0; i < NUM_RW; i++)
            reg_write(RW_ADDR[i], RW_RESET[i]);
        rw_now = RW_RESET;

        // -----------------------------------------------------------------
        // ADC break: sticky status, stopped timeline, write-one-to-clear
        // -----------------------------------------------------------------
        @(negedge clk_adc);
        rst_adc_n = 1'b0;
        u_adc.stop();
        #1000;
        reg_expect(ADDR_STATUS, STATUS_ADC_BREAK, 32'hFFFF_FFFF, "during rst_adc_n");
        reg_write(ADDR_STATUS, STATUS_ADC_BREAK);
        reg_expect(ADDR_STATUS, STATUS_ADC_BREAK, 32'hFFFF_FFFF, "after clearing ADC_BREAK while the break lasts");
        reg_write(ADDR_CTRL, 32'h1);
        core_cycles(10);
        if (srch_ready !== 1'b0)
            fail("srch_ready high with CTRL.RUN set during an ADC break");
        reg_write(ADDR_CTRL, 32'h0);
        reg_read(ADDR_TIMELINE, data);
        reg_write(ADDR_TIMELINE, 32'h0000_1555);
        core_cycles(40);
        reg_expect(ADDR_TIMELINE, data, 32'hFFFF_FFFF, "timeline stopped during rst_adc_n, after a write to it");
        reg_expect(ADDR_FIFO_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "during rst_adc_n");
        @(negedge clk_adc);
        rst_adc_n = 1'b1;
        u_adc.start();
        @(negedge hclk);
        u_ahb.access_now(1'b0, ADDR_STATUS, 32'h0, 3'b010, data2, resp);
        expect_resp(resp, RESP_OKAY, "STATUS read in the first hclk cycle after rst_adc_n release");
        if (resp == RESP_OKAY && data2 !== STATUS_ADC_BREAK)
            fail($sformatf("STATUS reads %08h in the first cycle after rst_adc_n release", data2));
        core_cycles(200);
        reg_read(ADDR_TIMELINE, data2);
        if (((data2 - data) & 32'h3FFF) == 0 || ((data2 - data) & 32'h3FFF) > 120)
            fail($sformatf("TIMELINE went from %0d to %0d after rst_adc_n release", data, data2));
        reg_write(ADDR_STATUS, 32'h0);
        reg_expect(ADDR_STATUS, STATUS_ADC_BREAK, 32'hFFFF_FFFF, "after writing zero to STATUS");
        reg_write(ADDR_STATUS, STATUS_FIFO_OVERFLOW | STATUS_SYM_DROP);
        reg_expect(ADDR_STATUS, STATUS_ADC_BREAK, 32'hFFFF_FFFF, "after clearing other STATUS bits");
        reg_write(ADDR_STATUS, STATUS_ADC_BREAK);
        reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "after clearing ADC_BREAK");

        // -----------------------------------------------------------------
        // FIFO overflow, provoked by a fast clk_adc
        // -----------------------------------------------------------------
        adc_period_ps = 18000;
        #3000;
        adc_period_ps = 30517;
        #200;
        reg_read(ADDR_FIFO_OVERFLOW_COUNT, data);
        if (data == 0 || data > 255)
            fail($sformatf("FIFO_OVERFLOW_COUNT reads %0d after 3 us of samples every 18 ns", data));
        else
            note($sformatf("FIFO_OVERFLOW_COUNT %0d after 3 us of samples every 18 ns", data));
        reg_expect(ADDR_STATUS, STATUS_FIFO_OVERFLOW, 32'hFFFF_FFFF, "after the overflow");
        reg_write(ADDR_FIFO_OVERFLOW_COUNT, 32'h0);
        reg_expect(ADDR_FIFO_OVERFLOW_COUNT, data, 32'hFFFF_FFFF, "after a write to the counter");
        reg_write(ADDR_STATUS, STATUS_FIFO_OVERFLOW);
        reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "after clearing FIFO_OVERFLOW");
        #2000;
        reg_expect(ADDR_FIFO_OVERFLOW_COUNT, data, 32'hFFFF_FFFF, "at the nominal rate again");

        // -----------------------------------------------------------------
        // Symbol drop with sym_ready held low for four symbol periods
        // -----------------------------------------------------------------
        reg_read(ADDR_SYMBOL_DROP_COUNT, prior);
        words_before = u_symbols.received_count;
        if (words_before < 8)
            fail($sformatf("only %0d symbol words so far with every code enabled", words_before));
        u_symbols.ready_level = 0;
        core_cycles(4 * 320);
        reg_read(ADDR_SYMBOL_DROP_COUNT, data);
        reg_expect(ADDR_STATUS, STATUS_SYM_DROP, 32'hFFFF_FFFF, "with sym_ready low for four symbol periods");
        if (data <= prior || data > prior + 3)
            fail($sformatf("SYMBOL_DROP_COUNT went from %0d to %0d over four symbol periods without sym_ready",
                           prior, data));
        u_symbols.ready_level = 1;
        core_cycles(3 * 320);
        while (words_before < u_symbols.received_count && u_symbols.received[words_before][31:30] != 2'd0)
            words_before++;
        check_symbol_stream(words_before, u_symbols.received_count - ((u_symbols.received_count - words_before) % 4),
                            missing);
        if (missing != int'(data - prior))
            fail($sformatf("%0d whole symbols missing from the sequence numbers, SYMBOL_DROP_COUNT rose by %0d",
                           missing, data - prior));
        reg_write(ADDR_STATUS, STATUS_SYM_DROP);
        reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "after clearing SYM_DROP");
        for (int i = words_before; i < u_symbols.received_count; i++)
            if (u_symbols.received[i] & 32'h3C3F_FFFF)
                fail($sformatf("symbol word %0d is %08h with no finger assigned", i, u_symbols.received[i]));

        // -----------------------------------------------------------------
        // Allocator counters, finger status and CLEAR_COUNTS
        // -----------------------------------------------------------------
        test_registers_allocator();

        // -----------------------------------------------------------------
        // Scan shift, last because it leaves the design state undefined
        // -----------------------------------------------------------------
        test_scan_shift();
    endtask

    // =========================================================================
    // Scan shift through all eight chains
    // =========================================================================
    // A bit driven on scan_in[i] in shift must come out of scan_out[i] after
    // a fixed number of scan_clk cycles, the length of chain i, which is 0 in
    // the RTL. The chains are balanced to within one register. At falling edge
    // t scan_out is read as seen bit t and then bit t is driven, so a chain of
    // L registers shows bit t as seen bit t + L, and the RTL as seen bit t + 1.
    localparam int SCAN_CHAINS  = 8;
    localparam int SCAN_LAG_MAX = 2048 + 2;
    localparam int SCAN_SHIFTS  = SCAN_LAG_MAX + 320;

    logic [SCAN_CHAINS-1:0] scan_driven [SCAN_SHIFTS];
    logic [SCAN_CHAINS-1:0] scan_seen   [SCAN_SHIFTS];

    task automatic test_scan_shift();
        logic [15:0] lfsr [SCAN_CHAINS];
        int lag [SCAN_CHAINS];
        int shortest;
        int longest;
        bit match;

        // Quiet ports, then shift
        u_ahb.checking = 0;
        u_symbols.ready_level = 0;
        u_search.enabled = 0;
        @(negedge scan_clk);
        scan_en = 1'b1;
        test_mode = 1'b1;
        for (int c = 0; c < SCAN_CHAINS; c++)
            lfsr[c] = 16'hACE1 ^ 16'(c * 16'h1357);
        for (int t = 0; t < SCAN_SHIFTS; t++) begin
            @(negedge scan_clk);
            scan_seen[t] = scan_out;
            for (int c = 0; c < SCAN_CHAINS; c++) begin
                lfsr[c] = {lfsr[c][14:0], lfsr[c][15] ^ lfsr[c][13] ^ lfsr[c][12] ^ lfsr[c][10]};
                scan_driven[t][c] = lfsr[c][0];
            end
            scan_in = scan_driven[t];
        end

        // Lag of each chain, the smallest that explains every bit after it
        shortest = SCAN_LAG_MAX + 1;
        longest = -1;
        for (int c = 0; c < SCAN_CHAINS; c++) begin
            lag[c] = -1;
            for (int l = 1; l <= SCAN_LAG_MAX && lag[c] < 0; l++) begin
                match = 1;
                for (int t = l; t < SCAN_SHIFTS && match; t++)
                    if (scan_seen[t][c] !== scan_driven[t - l][c])
                        match = 0;
                if (match)
                    lag[c] = l;
            end
            if (lag[c] < 0) begin
                fail($sformatf("scan_out[%0d] does not repeat scan_in[%0d] after any number of cycles up to %0d",
                               c, c, SCAN_LAG_MAX));
            end else begin
                if (lag[c] < shortest)
                    shortest = lag[c];
                if (lag[c] > longest)
                    longest = lag[c];
            end
        end
        if (longest >= 0 && longest - shortest > 1)
            fail($sformatf("scan chains of %0d to %0d registers, not balanced to within one", shortest, longest));
        else if (longest >= 0)
            note($sformatf("scan_out repeats scan_in after %0d to %0d scan_clk cycles", shortest, longest));
    endtask

    // Report words: add (antenna, delay, energy, tag) and retire (tag)
    function automatic logic [31:0] report_add(input bit antenna, input int delay, input int energy, input int tag);
        return {1'b1, antenna, 14'(delay), 12'(energy), 4'(tag)};
    endfunction

    function automatic logic [31:0] report_retire(input int tag);
        return {1'b0, 1'b0, 14'h0, 12'h0, 4'(tag)};
    endfunction

    task automatic send_report(input logic [31:0] word);
        bit done;
        u_search.add(word);
        u_search.wait_idle(200, done);
        if (!done)
            fail($sformatf("searcher report %08h not accepted within 200 cycles", word));
        core_cycles(20);
    endtask

    task automatic test_registers_allocator();
        logic [31:0] data;

        u_search.enabled = 1;
        reg_write(ADDR_CTRL, 32'h1);
        core_cycles(10);
        if (srch_ready !== 1'b1)
            fail("srch_ready low with CTRL.RUN set and the allocator idle");

        // C = 0x1000: delays 0x1000-255 .. 0x1000 lie outside the window
        send_report(report_retire(5));
        send_report(report_add(1'b0, 32'h1000 - 100, 12'h100, 2));
        send_report(report_add(1'b1, 100, 12'h100, 3));
        send_report(report_add(1'b0, 500, 12'h200, 3));
        send_report(report_add(1'b1, 101, 12'h200, 4));
        reg_expect(ADDR_ALLOC_COUNTS, 32'h0102_0001, 32'hFFFF_FFFF,
                   "after an unknown tag, a path outside the window and two duplicates");
        reg_read(ADDR_FINGER_STATUS, data);
        if (data[1:0] == 2'd0 || data[3] !== 1'b1 || data[7:4] !== 4'd3 || data[21:8] !== 14'd100)
            fail($sformatf("FINGER_STATUS0 reads %08h after adding antenna 1, delay 100, tag 3", data));

        // Fill the remaining fingers, then one refused and one replacing
        for (int f = 1; f < finger_count; f++)
            send_report(report_add(f[0], 1000 + 300 * f, 12'h300 + 12'(f), 4 + f));
        for (int f = 0; f < finger_count; f++) begin
            reg_read(ADDR_FINGER_STATUS + 12'(4 * f), data);
            if (data[1:0] == 2'd0 || data[1:0] == 2'd3)
                fail($sformatf("FINGER_STATUS%0d reads %08h with every finger assigned", f, data));
        end
        send_report(report_add(1'b0, 5000, 12'h0FF, 14));
        send_report(report_add(1'b0, 5200, 12'h101, 15));
        reg_read(ADDR_FINGER_STATUS, data);
        if (data[7:4] !== 4'd15 || data[21:8] !== 14'd5200 || data[3] !== 1'b0)
            fail($sformatf("FINGER_STATUS0 reads %08h after a replacing report (tag 15, delay 5200)", data));
        reg_expect(ADDR_ALLOC_COUNTS, 32'h0102_0101, 32'hFFFF_FFFF, "after a refused report");
        reg_expect(ADDR_ALLOC_EVENTS, 32'h0000_0001, 32'hFFFF_FFFF, "after a replacing report");

        // Retire by tag
        send_report(report_retire(15));
        reg_expect(ADDR_FINGER_STATUS, 32'h0, 32'h0000_0003, "after retiring tag 15");

        // Clear the counters, keep RUN
        reg_write(ADDR_CTRL, 32'h3);
        reg_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "after CLEAR_COUNTS");
        reg_expect(ADDR_ALLOC_COUNTS, 32'h0, 32'hFFFF_FFFF, "after CLEAR_COUNTS");
        reg_expect(ADDR_ALLOC_EVENTS, 32'h0, 32'hFFFF_FFFF, "after CLEAR_COUNTS");
        reg_expect(ADDR_FIFO_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "after CLEAR_COUNTS");
        reg_expect(ADDR_SYMBOL_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "after CLEAR_COUNTS");

        // RUN cleared retires every finger and drops srch_ready
        reg_write(ADDR_CTRL, 32'h0);
        core_cycles(10);
        for (int f = 0; f < finger_count; f++)
            reg_expect(ADDR_FINGER_STATUS + 12'(4 * f), 32'h0, 32'h0000_0003, "after CTRL.RUN cleared");
        if (srch_ready !== 1'b0)
            fail("srch_ready high after CTRL.RUN cleared");
    endtask

    // =========================================================================
    // Run: handshake_sweep
    // =========================================================================
    // A write whose data phase has begun is caught by a reset d ns later
    task automatic sweep_write(input int target, input logic [31:0] value, input int delay_ns, input bit core_side,
                               output int resp);
        logic [31:0] rdata;
        bit address_taken;
        @(negedge hclk);
        fork
            u_ahb.access_now(1'b1, RW_ADDR[target], value, 3'b010, rdata, resp);
            begin
                @(posedge hclk);
                address_taken = ahb_hreadyout;
                #(real'(delay_ns) + 0.25);
                if (core_side)
                    rst_core_n = 1'b0;
                else
                    assert_hresetn();
            end
        join
        if (!address_taken)
            fail("the sweep's write did not start its data phase at once");
    endtask

    // 1 ns steps to 40 ns, then 3 ns steps to 160 ns so that a reset also
    // meets the acknowledge on its way back.
    localparam int SWEEP_STEPS = 81;

    function automatic int sweep_delay(input int step);
        return (step <= 40) ? step : 40 + 3 * (step - 40);
    endfunction

    task automatic test_handshake_sweep();
        logic [31:0] shadow [NUM_RW];
        logic [31:0] first_value;
        logic [31:0] data;
        logic [31:0] old_value;
        logic [31:0] new_value;
        int target;
        int resp;
        int first_resp;
        int done_count;
        int dropped_count;
        int okay_count;
        int delay;

        watchdog_ns = 600000.0;
        default_bring_up();
        shadow = RW_RESET;

        // -----------------------------------------------------------------
        // hresetn after the data phase starts
        // -----------------------------------------------------------------
        done_count = 0;
        dropped_count = 0;
        for (int step = 0; step < SWEEP_STEPS; step++) begin
            delay = sweep_delay(step);
            target = 1 + (step % (NUM_RW - 1));
            old_value = shadow[target];
            new_value = ~old_value & RW_MASK[target];
            sweep_write(target, new_value, delay, 1'b0, resp);
            #40;
            release_hresetn();
            u_ahb.access_now(1'b0, RW_ADDR[target], 32'h0, 3'b010, first_value, first_resp);
            if (first_resp != RESP_OKAY) begin
                fail($sformatf("hresetn at %0d ns: read in the first cycle after release answered %s", delay,
                               resp_name(first_resp)));
                continue;
            end
            if (first_value !== old_value && first_value !== new_value)
                fail($sformatf("hresetn at %0d ns: %s reads %08h, neither old %08h nor new %08h", delay,
                               RW_NAME[target], first_value, old_value, new_value));
            if (resp == RESP_OKAY && first_value !== new_value)
                fail($sformatf("hresetn at %0d ns: write answered OKAY but %s reads %08h", delay, RW_NAME[target],
                               first_value));
            if (resp != RESP_OKAY && resp != RESP_ABORTED)
                fail($sformatf("hresetn at %0d ns: write answered %s", delay, resp_name(resp)));
            if (first_value === new_value)
                done_count++;
            else
                dropped_count++;
            shadow[target] = first_value;
            check_rw(shadow, $sformatf("hresetn at %0d ns after a write to %s", delay, RW_NAME[target]));
        end
        note($sformatf("hresetn sweep: %0d writes done, %0d dropped", done_count, dropped_count));

        // -----------------------------------------------------------------
        // rst_core_n after the data phase starts
        // -----------------------------------------------------------------
        okay_count = 0;
        for (int step = 0; step < SWEEP_STEPS; step++) begin
            delay = sweep_delay(step);
            target = 1 + (step % (NUM_RW - 1));
            old_value = shadow[target];
            new_value = ~old_value & RW_MASK[target];
            sweep_write(target, new_value, delay, 1'b1, resp);
            if (resp == RESP_OKAY)
                okay_count++;
            else if (resp != RESP_ERROR)
                fail($sformatf("rst_core_n at %0d ns: write answered %s", delay, resp_name(resp)));
            #200;
            @(negedge hclk);
            rst_core_n = 1'b1;
            u_ahb.access_now(1'b0, RW_ADDR[target], 32'h0, 3'b010, data, first_resp);
            if (first_resp != RESP_ERROR)
                fail($sformatf("rst_core_n at %0d ns: read in the first cycle after release answered %s", delay,
                               resp_name(first_resp)));
            wait_core_ready(20);
            shadow = RW_RESET;
            check_rw(shadow, $sformatf("rst_core_n at %0d ns after a write to %s", delay, RW_NAME[target]));
        end
        note($sformatf("rst_core_n sweep: %0d writes answered OKAY, %0d ERROR", okay_count, SWEEP_STEPS - okay_count));
    endtask

    // =========================================================================
    // Retire trials of the registers run
    // =========================================================================
    // Finger 0 takes a path and is retired at the end of its fourth symbol,
    // while a code-loop request is pending, once for each retire offset. A
    // retire that acts at the step edge k+1 or earlier keeps the delay, and
    // one that acts up to the dump edge k+3 discards the symbol. So exactly
    // two offsets step the delay and discard the symbol, and a third means
    // that the step was applied in the cycle of the retire.
    localparam int RETIRE_DELAY         = 40;
    localparam int RETIRE_C             = RETIRE_DELAY + 512;
    localparam int RETIRE_TAG           = 5;
    localparam int RETIRE_TRIALS        = 10;
    localparam int RETIRE_FIRST_OFFSET  = 8;
    localparam int RETIRE_TRIAL_SYMBOLS = 6;

    task automatic retire_step_trials();
        logic [31:0] status;
        logic [31:0] word;
        logic [31:0] hash;
        int sample_count;
        int offset;
        int base;
        int symbol_end;
        int delay_before;
        int delay_after;
        int first_word [RETIRE_TRIALS];
        int end_symbol [RETIRE_TRIALS];
        bit stepped [RETIRE_TRIALS];
        int count;
        int band;
        bit done;
        string outcome;

        // Clocks in an exact 5:2 ratio, so that every trial meets the same
        // sample phase
        core_period_ps = 12206;
        adc_period_ps  = 30515;
        hclk_period_ps = 20000;
        core_first_ps  = 2000;
        adc_first_ps   = 3500;
        hclk_first_ps  = 1500;
        note($sformatf("clk_core runs at %0d ps, clk_adc at %0d ps", core_period_ps, adc_period_ps));

        // Noise on antenna 0 that repeats every symbol, so that every trial
        // takes the same code-loop steps
        sample_count = 128 * (RETIRE_TRIAL_SYMBOLS * RETIRE_TRIALS + 12);
        for (int n = 0; n < sample_count; n++) begin
            hash = 32'(n % 128 + 1) * 32'h9E37_79B1;
            u_adc.samples[n] = {12'h000, hash[27:16]};
        end
        u_adc.sample_count = sample_count;
        clocks_configured = 1;

        // Bring-up, THR 0 so that every dump leaves a request
        #100;
        rst_core_n = 1'b1;
        release_hresetn();
        wait_core_ready(20);
        reg_write(ADDR_CTRL, 32'h1);
        reg_write(ADDR_CODE_LOOP_THRESHOLD, 32'h0);
        reg_write(ADDR_COMBINE_DELAY, RETIRE_C);
        @(negedge clk_adc);
        #2;
        rst_adc_n = 1'b1;
        u_adc.start();
        u_search.enabled = 1;

        // Trials, with timeline value = sample index
        for (int t = 0; t < RETIRE_TRIALS; t++) begin
            offset = RETIRE_FIRST_OFFSET + t;
            base = 2 + RETIRE_TRIAL_SYMBOLS * t;
            end_symbol[t] = base + 4;
            wait_sample_core(RETIRE_DELAY + 128 * base + 64);
            send_report(report_add(1'b0, RETIRE_DELAY, 12'h100, RETIRE_TAG));

            // Delay after the step at the end of the third symbol
            wait_sample_core(RETIRE_DELAY + 128 * end_symbol[t] + 48);
            reg_read(ADDR_FINGER_STATUS, status);
            if (status[1:0] !== 2'd2 || status[7:4] !== 4'(RETIRE_TAG))
                fail($sformatf("retire offset %0d: FINGER_STATUS0 reads %08h in the fourth symbol", offset, status));
            delay_before = int'(status[21:8]);

            // Retire, counted from the edge that finds the sample 8 before
            // the symbol end driven
            symbol_end = delay_before + 128 * end_symbol[t] + 127;
            wait_sample_core(symbol_end - 8);
            core_cycles(offset);
            @(negedge clk_core);
            first_word[t] = u_symbols.received_count;
            u_search.add(report_retire(RETIRE_TAG));
            u_search.wait_idle(200, done);
            if (!done)
                fail($sformatf("retire offset %0d: report not accepted", offset));

            wait_sample_core(symbol_end + 48);
            reg_read(ADDR_FINGER_STATUS, status);
            delay_after = int'(status[21:8]);
            if (status[1:0] !== 2'd0 || (delay_after - delay_before) * (delay_after - delay_before) > 1)
                fail($sformatf("retire offset %0d: FINGER_STATUS0 reads %08h after the retire, delay %0d before it",
                               offset, status, delay_before));
            stepped[t] = (delay_after != delay_before);
        end
        wait_sample_core(RETIRE_DELAY + 128 * (end_symbol[RETIRE_TRIALS-1] + 6));

        // Count of the retired symbol's combined word: dumped or discarded
        outcome = "";
        band = 0;
        for (int t = 0; t < RETIRE_TRIALS; t++) begin
            count = -1;
            for (int i = first_word[t]; i < u_symbols.received_count; i++) begin
                word = u_symbols.received[i];
                if (word[31:30] == 2'd0 && int'(word[25:22]) == (end_symbol[t] & 15)) begin
                    count = int'(word[29:26]);
                    break;
                end
            end
            if (count < 0 || count > 1) begin
                fail($sformatf("retire offset %0d: symbol %0d combined from %0d fingers", RETIRE_FIRST_OFFSET + t,
                               end_symbol[t], count));
                outcome = {outcome, "?"};
            end else if (!stepped[t]) begin
                outcome = {outcome, count == 1 ? "X" : "A"};
            end else begin
                outcome = {outcome, count == 1 ? "C" : "B"};
                band += (count == 0);
            end
        end
        note($sformatf("retire offsets %0d to %0d: %s (A kept, B stepped and discarded, C stepped and dumped)",
                       RETIRE_FIRST_OFFSET, RETIRE_FIRST_OFFSET + RETIRE_TRIALS - 1, outcome));

        // Order and width of the band
        if (outcome[0] != "A" || outcome[RETIRE_TRIALS-1] != "C")
            fail($sformatf("the retire offsets do not span the symbol end: %s", outcome));
        for (int t = 1; t < RETIRE_TRIALS; t++)
            if (outcome[t] < outcome[t-1] || outcome[t] == "X")
                fail($sformatf("retire offset %0d breaks the order kept, stepped, dumped: %s", RETIRE_FIRST_OFFSET + t,
                               outcome));
        if (band != 2)
            fail($sformatf("%0d retire offsets step the delay and discard the symbol, 2 expected: %s", band, outcome));
    endtask

    // Every reset asserted, drivers stopped and the symbol record emptied,
    // with clk_adc back at nominal and clk_core at the run's period
    task automatic return_to_power_on(input longint core_ps);
        u_search.enabled = 0;
        @(negedge clk_core);
        rst_core_n = 1'b0;
        rst_adc_n = 1'b0;
        assert_hresetn();
        u_adc.stop();
        u_adc.sample_count = 0;
        u_symbols.received_count = 0;
        core_period_ps = core_ps;
        adc_period_ps  = 30517;
        note($sformatf("every reset asserted, clk_core back at %0d ps, clk_adc at %0d ps", core_period_ps,
                       adc_period_ps));
    endtask

    // =========================================================================
    // Runs from the reference model's vectors
    // =========================================================================
    localparam int MAX_WRITES = 1024;
    localparam int MAX_RESETS = 64;
    localparam int MAX_CHECKS = 1024;
    localparam int MAX_READS  = 1024;
    localparam int MAX_PAIRS  = 16;

    localparam int RESET_CORE = 1;
    localparam int RESET_ADC  = 2;
    localparam int RESET_AHB  = 4;

    localparam int FLAG_WORKLOAD = 1;
    localparam int FLAG_OVERFLOW = 2;
    localparam int FLAG_MASK     = 4;
    localparam int FLAG_DROPS    = 8;

    logic [31:0] header       [0:31];
    logic [31:0] write_list   [0:3*MAX_WRITES-1];
    logic [31:0] reset_list   [0:4*MAX_RESETS-1];
    logic [31:0] ready_list   [0:2*MAX_RESETS-1];
    logic [31:0] check_list   [0:3*MAX_CHECKS-1];
    logic [31:0] read_list    [0:4*MAX_READS-1];
    logic [31:0] pair_list    [0:5*MAX_PAIRS-1];

    int  write_count;
    int  reset_count;
    int  ready_count;
    int  check_count;
    int  read_count;
    int  pair_count;
    int  reads_done = 0;
    int  flags;
    int  words_per_symbol;
    int  last_sample;
    bit  bus_busy = 0;
    bit  core_in_reset_pulse = 0;
    int  writes_done = 0;

    // One AHB user at a time
    task automatic claim_bus();
        wait (!bus_busy);
        bus_busy = 1;
    endtask

    task automatic release_bus();
        bus_busy = 0;
    endtask

    // Wait for the first rising edge of hclk after sample index n was driven
    task automatic wait_sample_hclk(input int index);
        forever begin
            @(posedge hclk);
            if (u_adc.driven_index >= index)
                break;
        end
    endtask

    task automatic wait_sample_core(input int index);
        forever begin
            @(posedge clk_core);
            if (u_adc.driven_index >= index)
                break;
        end
    endtask

    // Rising edge of hclk at or after a time, in ns
    function automatic real next_hclk_rise(input real time_ns);
        longint t_ps;
        longint first_ps;
        longint k;
        t_ps = longint'(time_ns * 1000.0);
        first_ps = clock_origin_ps + hclk_first_ps;
        if (t_ps <= first_ps)
            return ps_to_ns(first_ps);
        k = (t_ps - first_ps + hclk_period_ps - 1) / hclk_period_ps;
        return ps_to_ns(first_ps + k * hclk_period_ps);
    endfunction

    // Present an access whose address phase is taken by the first hclk rising
    // edge after now, unless that edge is too close, in which case the next.
    task automatic first_cycle_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                      output logic [31:0] rdata, output int resp);
        if (next_hclk_rise($realtime) - $realtime < 0.5)
            @(negedge hclk);
        u_ahb.access_now(write, addr, wdata, 3'b010, rdata, resp);
    endtask

    task automatic read_rw_all(output logic [31:0] values [NUM_RW]);
        for (int i = 0; i < NUM_RW; i++)
            reg_read(RW_ADDR[i], values[i]);
    endtask

    // -------------------------------------------------------------------------
    // Register writes during the run
    // -------------------------------------------------------------------------
    task automatic run_writes();
        logic [31:0] rdata;
        int resp;
        for (int i = 0; i < write_count; i++) begin
            int index;
            index = int'(write_list[3*i]);
            if (index == 0)
                continue;
            wait_sample_hclk(index);
            claim_bus();
            @(negedge hclk);
            u_ahb.access_now(1'b1, write_list[3*i+1][11:0], write_list[3*i+2], 3'b010, rdata, resp);
            release_bus();
            if (resp != RESP_OKAY)
                fail($sformatf("write %0d (%08h to %s at sample %0d) answered %s", i, write_list[3*i+2],
                               reg_name(write_list[3*i+1][11:0]), index, resp_name(resp)));
            writes_done++;
        end
    endtask

    // -------------------------------------------------------------------------
    // sym_ready windows
    // -------------------------------------------------------------------------
    task automatic run_ready_windows();
        for (int i = 0; i < ready_count; i++) begin
            wait_until_ns(origin_ns() + real'(ready_list[2*i]));
            u_symbols.ready_level = 0;
            wait_until_ns(origin_ns() + real'(ready_list[2*i+1]));
            u_symbols.ready_level = 1;
        end
    endtask

    // -------------------------------------------------------------------------
    // Reset pulses
    // -------------------------------------------------------------------------
    // No report is taken during an ADC break
    bit adc_break_seen = 0;
    always @(posedge clk_core) begin
        if (adc_break_seen && srch_ready !== 1'b0)
            fail("srch_ready high during an ADC break");
    end

    // Ports behind a core in reset take and give nothing
    always @(posedge clk_core) begin
        if (core_in_reset_pulse && (srch_ready !== 1'b0 || sym_valid !== 1'b0 || srch_epoch !== 1'b0))
            fail($sformatf("rst_core_n low, yet srch_ready %b sym_valid %b srch_epoch %b", srch_ready, sym_valid,
                           srch_epoch));
    end

    task automatic run_resets();
        for (int i = 0; i < reset_count; i++) begin
            int kind;
            realtime assert_ns;
            realtime release_ns;
            kind = int'(reset_list[4*i]);
            assert_ns = origin_ns() + real'(reset_list[4*i+1]);
            release_ns = origin_ns() + real'(reset_list[4*i+2]);
            case (kind)
                RESET_CORE: pulse_core(i, assert_ns, release_ns);
                RESET_ADC:  pulse_adc(assert_ns, release_ns);
                RESET_AHB:  pulse_ahb(assert_ns, release_ns);
                default: begin
                    wait_until_ns(assert_ns);
                    if (kind & RESET_CORE) rst_core_n = 1'b0;
                    if (kind & RESET_ADC) rst_adc_n = 1'b0;
                    if (kind & RESET_AHB) assert_hresetn();
                    wait_until_ns(release_ns);
                    if (kind & RESET_CORE) rst_core_n = 1'b1;
                    if (kind & RESET_ADC) rst_adc_n = 1'b1;
                    if (kind & RESET_AHB) hresetn = 1'b1;
                end
            endcase
        end
    endtask

    task automatic pulse_core(input int pulse, input realtime assert_ns, input realtime release_ns);
        logic [31:0] data;
        int resp;
        longint epochs;
        longint release_cycle;

        wait_until_ns(assert_ns);
        rst_core_n = 1'b0;
        if (u_symbols.received_count != int'(reset_list[4*pulse+3]))
            fail($sformatf("rst_core_n asserted after %0d symbol words, the model has %0d", u_symbols.received_count,
                           reset_list[4*pulse+3]));
        core_in_reset_pulse = 1;

        // An access to the core while it is in reset answers ERROR
        claim_bus();
        u_ahb.access(1'b0, ADDR_TIMELINE, 32'h0, 3'b010, data, resp);
        if (resp != RESP_ERROR)
            fail($sformatf("read while rst_core_n is low answered %s", resp_name(resp)));
        release_bus();

        if (release_ns - $realtime < 40.0)
            fail("rst_core_n pulse too short for the bench's own access");
        wait_until_ns(release_ns - 30.0);
        claim_bus();
        wait_until_ns(release_ns);
        rst_core_n = 1'b1;
        core_in_reset_pulse = 0;
        epochs = epoch_count;
        release_cycle = core_cycle;

        // The first cycle after release still finds the core in its synchronizer
        first_cycle_access(1'b0, ADDR_FIFO_OVERFLOW_COUNT, 32'h0, data, resp);
        if (resp != RESP_ERROR)
            fail($sformatf("read in the first hclk cycle after rst_core_n release answered %s, expected ERROR",
                           resp_name(resp)));
        wait_core_ready(20);
        reg_expect(ADDR_FIFO_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "after rst_core_n");
        reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "after rst_core_n");
        reg_read(ADDR_TIMELINE, data);
        release_bus();

        // The timeline restarts at a sample taken after release
        if (epoch_count == epochs)
            fail("no srch_epoch after rst_core_n release");
        else if (epoch_last_cycle - release_cycle > 200)
            fail($sformatf("first srch_epoch %0d core cycles after rst_core_n release", epoch_last_cycle - release_cycle));
        if (data > 32'd100)
            fail($sformatf("TIMELINE reads %0d shortly after rst_core_n release", data));
        note($sformatf("rst_core_n %0.0f to %0.0f ns: first access after release answered %s, TIMELINE then %0d",
                       assert_ns, release_ns, resp_name(resp), data));
    endtask

    task automatic pulse_adc(input realtime assert_ns, input realtime release_ns);
        logic [31:0] data;
        int resp;
        int accepted_before;

        wait_until_ns(assert_ns);
        rst_adc_n = 1'b0;

        // Break flag and retired fingers, read while the pulse lasts
        claim_bus();
        hclk_cycles(8);
        adc_break_seen = 1;
        reg_expect(ADDR_STATUS, STATUS_ADC_BREAK, STATUS_ADC_BREAK, "during rst_adc_n");
        for (int f = 0; f < finger_count; f++) begin
            if (release_ns - $realtime < 200.0)
                break;
            reg_expect(ADDR_FINGER_STATUS + 12'(4 * f), 32'h0, 32'h0000_0003, "during rst_adc_n");
        end
        wait_until_ns(release_ns);
        accepted_before = u_search.accepted;
        adc_break_seen = 0;
        rst_adc_n = 1'b1;

        // Retired fingers stay idle until a new report
        first_cycle_access(1'b0, ADDR_STATUS, 32'h0, data, resp);
        if (resp != RESP_OKAY)
            fail($sformatf("read in the first hclk cycle after rst_adc_n release answered %s", resp_name(resp)));
        else if (!data[0])
            fail($sformatf("STATUS reads %08h after rst_adc_n, ADC_BREAK clear", data));
        for (int f = 0; f < finger_count; f++) begin
            reg_read(ADDR_FINGER_STATUS + 12'(4 * f), data);
            if (u_search.accepted != accepted_before)
                break;
            if (data[1:0] != 2'd0)
                fail($sformatf("FINGER_STATUS%0d reads %08h after rst_adc_n with no report since", f, data));
        end
        release_bus();
        note($sformatf("rst_adc_n %0.0f to %0.0f ns: break flagged, fingers retired", assert_ns, release_ns));
    endtask

    task automatic pulse_ahb(input realtime assert_ns, input realtime release_ns);
        logic [31:0] prior [NUM_RW];
        logic [31:0] after [NUM_RW];
        logic [31:0] data;
        logic [31:0] probe;
        int resp;
        int writes_before;

        // Register snapshot, then reads still in flight when hresetn falls
        claim_bus();
        writes_before = writes_done;
        read_rw_all(prior);
        fork
            begin
                while ($realtime < assert_ns && hresetn)
                    u_ahb.access(1'b0, ADDR_TIMELINE, 32'h0, 3'b010, data, resp);
            end
            begin
                wait_until_ns(assert_ns);
                assert_hresetn();
            end
        join
        wait_until_ns(release_ns);
        release_hresetn();

        // A write in the first cycle after release lands in full
        probe = prior[7] ^ 32'h0000_0001;
        first_cycle_access(1'b1, ADDR_LOCK_THRESHOLD, probe, data, resp);
        if (resp != RESP_OKAY)
            fail($sformatf("write in the first hclk cycle after hresetn release answered %s", resp_name(resp)));
        reg_expect(ADDR_LOCK_THRESHOLD, probe, 32'hFFFF_FFFF, "after a write in the first cycle after hresetn");
        reg_write(ADDR_LOCK_THRESHOLD, prior[7]);
        read_rw_all(after);
        release_bus();
        if (writes_done == writes_before) begin
            for (int i = 0; i < NUM_RW; i++)
                if (after[i] !== prior[i])
                    fail($sformatf("%s changed across hresetn from %08h to %08h", RW_NAME[i], prior[i], after[i]));
        end else begin
            note("a write of the vectors fell between the snapshots, so hresetn was not checked against it");
        end
        note($sformatf("hresetn %0.0f to %0.0f ns: registers kept, first-cycle write landed", assert_ns, release_ns));
    endtask

    // -------------------------------------------------------------------------
    // End-of-run register checks
    // -------------------------------------------------------------------------
    task automatic run_checks();
        logic [31:0] data;
        logic [31:0] field_a;
        logic [31:0] field_b;
        if (check_count == 0)
            return;
        wait_sample_hclk(int'(header[14]));
        claim_bus();
        for (int i = 0; i < check_count; i++) begin
            reg_read(check_list[3*i][11:0], data);
            if ((data & check_list[3*i+2]) !== (check_list[3*i+1] & check_list[3*i+2]))
                fail($sformatf("check %0d: %s reads %08h, the model expects %08h under mask %08h", i,
                               reg_name(check_list[3*i][11:0]), data, check_list[3*i+1], check_list[3*i+2]));
        end

        // fields that must read equal
        for (int i = 0; i < pair_count; i++) begin
            reg_read(pair_list[5*i][11:0], data);
            field_a = (data >> pair_list[5*i+1]) & pair_list[5*i+4];
            reg_read(pair_list[5*i+2][11:0], data);
            field_b = (data >> pair_list[5*i+3]) & pair_list[5*i+4];
            if (field_a !== field_b)
                fail($sformatf("pair %0d: %s bits from %0d read %0d, %s bits from %0d read %0d, which must be equal", i,
                               reg_name(pair_list[5*i][11:0]), pair_list[5*i+1], field_a,
                               reg_name(pair_list[5*i+2][11:0]), pair_list[5*i+3], field_b));
            else
                note($sformatf("pair %0d: %s and %s fields both read %0d", i, reg_name(pair_list[5*i][11:0]),
                               reg_name(pair_list[5*i+2][11:0]), field_a));
        end
        release_bus();
    endtask

    // -------------------------------------------------------------------------
    // Register reads during the run
    // -------------------------------------------------------------------------
    task automatic run_reads();
        logic [31:0] data;
        for (int i = 0; i < read_count; i++) begin
            wait_sample_hclk(int'(read_list[4*i]));
            claim_bus();
            reg_read(read_list[4*i+1][11:0], data);
            release_bus();
            reads_done++;
            if ((data & read_list[4*i+3]) !== (read_list[4*i+2] & read_list[4*i+3]))
                fail($sformatf("read %0d at sample %0d: %s reads %08h, the model expects %08h under mask %08h", i,
                               read_list[4*i], reg_name(read_list[4*i+1][11:0]), data, read_list[4*i+2],
                               read_list[4*i+3]));
        end
    endtask

    // -------------------------------------------------------------------------
    // Whole-symbol drops against the drop counter
    // -------------------------------------------------------------------------
    task automatic count_missing_symbols(output int missing);
        int expected_seq;
        logic [31:0] word;
        missing = 0;
        expected_seq = -1;
        if (words_per_symbol <= 0)
            return;
        for (int i = 0; i + words_per_symbol <= u_symbols.received_count; i += words_per_symbol) begin
            word = u_symbols.received[i];
            for (int k = 1; k < words_per_symbol; k++)
                if (u_symbols.received[i+k][25:22] !== word[25:22] ||
                    u_symbols.received[i+k][31:30] <= u_symbols.received[i+k-1][31:30]) begin
                    fail($sformatf("symbol words %0d to %0d do not form one symbol", i, i + words_per_symbol - 1));
                    return;
                end
            if (expected_seq >= 0)
                missing += (int'(word[25:22]) - expected_seq) & 15;
            expected_seq = (int'(word[25:22]) + 1) & 15;
        end
    endtask

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------
    task automatic test_vectors(input string name);
        string directory;
        logic [31:0] data;
        int resp;
        int missing;
        int overflow;
        realtime end_ns;
        logic [31:0] drops_before;

        if (!$value$plusargs("cases=%s", directory))
            directory = "tests/cases";
        directory = {directory, "/", name, "/"};
        for (int i = 0; i < 32; i++)
            header[i] = 32'h0;
        $readmemh({directory, "header.hex"}, header);
        if (header[0] == 0 || header[4] == 0 || header[5] == 0) begin
            clocks_configured = 1;
            fail($sformatf("no usable vectors in %s", directory));
            return;
        end

        // Clocks from the header; the vectors fix the core period
        if (core_period_ps != longint'(header[5]))
            note($sformatf("clk_core runs at the vectors' %0d ps", header[5]));
        adc_period_ps  = longint'(header[4]);
        core_period_ps = longint'(header[5]);
        hclk_period_ps = longint'(header[6]);
        adc_first_ps   = longint'(header[7]);
        core_first_ps  = longint'(header[8]);
        hclk_first_ps  = longint'(header[17]);
        flags = int'(header[16]);
        words_per_symbol = int'(header[18]);
        last_sample = int'(header[15]);
        $display("run %s: clk_adc %0d ps (%0d ppm), clk_core %0d ps, hclk %0d ps, %0d samples", name, adc_period_ps,
                 $signed(header[19]), core_period_ps, hclk_period_ps, header[0]);

        // Stimulus and expected words
        write_count = int'(header[2]);
        reset_count = int'(header[11]);
        ready_count = int'(header[12]);
        check_count = int'(header[13]);
        read_count  = int'(header[20]);
        pair_count  = int'(header[21]);
        if (write_count > MAX_WRITES || reset_count > MAX_RESETS || ready_count > MAX_RESETS || check_count > MAX_CHECKS
                || read_count > MAX_READS || pair_count > MAX_PAIRS) begin
            clocks_configured = 1;
            fail("vector lists longer than the bench takes");
            return;
        end
        u_adc.load({directory, "samples.hex"}, int'(header[0]));
        u_search.load({directory, "reports.hex"}, int'(header[1]));
        u_symbols.load({directory, "expected.hex"}, (flags & FLAG_MASK) ? {directory, "expected_mask.hex"} : "",
                       int'(header[3]));
        if (write_count > 0) $readmemh({directory, "writes.hex"}, write_list, 0, 3 * write_count - 1);
        if (reset_count > 0) $readmemh({directory, "resets.hex"}, reset_list, 0, 4 * reset_count - 1);
        if (ready_count > 0) $readmemh({directory, "ready.hex"}, ready_list, 0, 2 * ready_count - 1);
        if (check_count > 0) $readmemh({directory, "checks.hex"}, check_list, 0, 3 * check_count - 1);
        if (read_count > 0) $readmemh({directory, "reads.hex"}, read_list, 0, 4 * read_count - 1);
        if (pair_count > 0) $readmemh({directory, "pairs.hex"}, pair_list, 0, 5 * pair_count - 1);

        end_ns = origin_ns() + real'(header[10]) + ps_to_ns(adc_period_ps) * real'(last_sample + 4);
        watchdog_ns = end_ns + 50000.0;
        clocks_configured = 1;
        clocks_held = 0;

        // Initial resets and configuration
        wait_until_ns(origin_ns() + real'(header[9]));
        rst_core_n = 1'b1;
        release_hresetn();
        claim_bus();
        wait_core_ready(20);
        for (int i = 0; i < write_count; i++) begin
            if (write_list[3*i] != 0)
                continue;
            reg_write(write_list[3*i+1][11:0], write_list[3*i+2]);
        end
        release_bus();
        if ($realtime >= origin_ns() + real'(header[10]))
            fail($sformatf("configuration writes ended at %0.1f ns, after the rst_adc_n release at %0d ns",
                           $realtime, header[10]));
        wait_until_ns(origin_ns() + real'(header[10]));
        rst_adc_n = 1'b1;
        u_adc.start();
        u_symbols.compare = 1;
        u_search.enabled = 1;
        claim_bus();
        discover_fingers();
        release_bus();

        // Traffic
        fork
            run_writes();
            run_ready_windows();
            run_resets();
            run_checks();
            run_reads();
        join_none

        forever begin
            @(posedge clk_adc);
            if (u_adc.driven_index >= last_sample || $realtime > end_ns)
                break;
        end
        core_cycles(4);
        claim_bus();

        // Expected words all in
        missing = u_symbols.expected_count - u_symbols.received_count;
        if (missing > 0)
            fail($sformatf("%0d of %0d expected symbol words never came (last expected %08h)", missing,
                           u_symbols.expected_count, u_symbols.expected[u_symbols.expected_count - 1]));
        else
            missing = 0;
        if (epoch_count == 0)
            fail("no srch_epoch in the whole run");
        if (u_search.accepted != u_search.report_count)
            fail($sformatf("%0d of %0d searcher reports accepted", u_search.accepted, u_search.report_count));
        if (reads_done != read_count)
            fail($sformatf("%0d of %0d register reads made during the run", reads_done, read_count));

        // Overflow only where provoked
        reg_read(ADDR_FIFO_OVERFLOW_COUNT, data);
        overflow = int'(data);
        if (!(flags & FLAG_OVERFLOW) && overflow != 0)
            fail($sformatf("FIFO_OVERFLOW_COUNT reads %0d in a run that provokes no overflow", overflow));
        reg_read(ADDR_STATUS, data);
        if (!(flags & FLAG_OVERFLOW) && data[1])
            fail($sformatf("STATUS reads %08h with FIFO_OVERFLOW set in a run that provokes none", data));

        // Drops only where provoked, whole symbols, and counted
        count_missing_symbols(missing);
        reg_read(ADDR_SYMBOL_DROP_COUNT, data);
        if (flags & FLAG_DROPS) begin
            if (int'(data) != missing)
                fail($sformatf("%0d whole symbols missing by sequence number, SYMBOL_DROP_COUNT reads %0d", missing,
                               data));
            if (missing == 0)
                fail("sym_ready windows provoked no symbol drop");
            reg_expect(ADDR_STATUS, STATUS_SYM_DROP, STATUS_SYM_DROP, "after provoked drops");
        end else if (reset_count == 0 && missing != 0) begin
            fail($sformatf("%0d symbols missing by sequence number in a run without drops", missing));
        end
        if (!(flags & FLAG_DROPS) && data != 0)
            fail($sformatf("SYMBOL_DROP_COUNT reads %0d in a run that provokes no drop", data));

        // Throughput figures
        if (flags & FLAG_WORKLOAD) begin
            real worst;
            worst = 0.0;
            for (int c = 0; c < 4; c++) begin
                real per_symbol;
                if (u_symbols.code_count[c] < 2)
                    continue;
                per_symbol = real'(u_symbols.code_last[c] - u_symbols.code_first[c]) / real'(u_symbols.code_count[c] - 1);
                $display("code %0d: %0d symbols, %0.3f core cycles apart", c + 1, u_symbols.code_count[c], per_symbol);
                if (per_symbol > worst)
                    worst = per_symbol;
            end
            if (worst == real'(longint'(worst)))
                $display("FIGURE cycles_per_symbol %0d", longint'(worst));
            else
                $display("FIGURE cycles_per_symbol %0.3f", worst);
            $display("FIGURE dropped_samples %0d", overflow + (u_symbols.expected_count > u_symbols.received_count ?
                     u_symbols.expected_count - u_symbols.received_count : 0));
        end
        release_bus();
        note($sformatf("%0d symbol words received, %0d compared, %0d reports, %0d writes", u_symbols.received_count,
                       u_symbols.expected_count, u_search.accepted, write_count));
    endtask

    // -------------------------------------------------------------------------
    // Further vector sets in the same run
    // -------------------------------------------------------------------------
    // The twelve runs are all that a bench may have, so design_eco.json runs
    // the merged-path sets of release 1.3 after the window, allocator,
    // reset_adc and reset_ahb runs, as +then=NAME,NAME. Each set starts from
    // power-on, with every reset asserted while the clocks run, and the
    // clocks then held and started again on the next whole microsecond.
    task automatic power_on_again();
        longint now_ps;
        disable fork;
        u_search.enabled = 0;
        u_symbols.compare = 0;
        @(negedge clk_core);
        rst_core_n = 1'b0;
        rst_adc_n = 1'b0;
        assert_hresetn();
        u_adc.stop();
        #500;
        clocks_held = 1;
        #100;
        now_ps = longint'($realtime * 1000.0);
        clock_origin_ps = (now_ps / 1000000 + 1) * 1000000;
        u_symbols.received_count = 0;
        reads_done = 0;
        writes_done = 0;
        bus_busy = 0;
        core_in_reset_pulse = 0;
        adc_break_seen = 0;
    endtask

    task automatic test_further_vectors();
        string names;
        int start;
        if (!$value$plusargs("then=%s", names))
            return;
        start = 0;
        for (int i = 0; i <= names.len(); i++) begin
            if (i == names.len() || names[i] == ",") begin
                power_on_again();
                test_vectors(names.substr(start, i - 1));
                start = i + 1;
            end
        end
    endtask

    // =========================================================================
    // Runs: shift_pending and late_reset
    // =========================================================================
    // Both take the bound case up to the first symbol end at which every
    // finger dumps in one cycle, and enter shift two cycles after that dump
    // edge, while every dump waits for the engine. Three loads follow, each
    // with one capture cycle. shift_pending asserts the three resets before
    // test ends. late_reset stops scan_clk and leaves test with the resets
    // released and clk_core running, and asserts them 4.5 us later. Both then
    // run the case again from power-on.
    //
    // The dump edge comes DUMP_LAG cycles after the first rising clk_core
    // edge after the drive of the symbol's last sample: the FIFO write at the
    // next clk_adc edge, two synchronizer stages, the pop, the broadcast and
    // edges k to k+3 of the finger. The figure holds for the case's clocks.
    localparam int      DUMP_LAG           = 8;
    localparam int      SHIFT_LOADS        = 3;
    localparam int      SHIFT_CYCLES       = 120;
    localparam int      LATE_SHIFT_CYCLES  = 96;
    localparam realtime LATE_EXIT_NS       = 200.0;
    localparam realtime LATE_RESET_NS      = 4500.0;

    // Bound case from power-on up to two cycles after its common dump edge
    task automatic bound_to_common_dump(output bit reached);
        string directory;
        logic [31:0] status;
        int first_delay;
        int boundary;
        bit done;

        reached = 0;
        if (!$value$plusargs("cases=%s", directory))
            directory = "tests/cases";
        directory = {directory, "/bound/"};
        for (int i = 0; i < 32; i++)
            header[i] = 32'h0;
        $readmemh({directory, "header.hex"}, header);
        write_count = int'(header[2]);
        if (header[0] == 0 || header[1] == 0 || write_count == 0 || write_count > MAX_WRITES) begin
            clocks_configured = 1;
            fail($sformatf("no usable vectors in %s", directory));
            return;
        end

        // Clocks, samples, reports and start-up writes of the case
        adc_period_ps  = longint'(header[4]);
        core_period_ps = longint'(header[5]);
        hclk_period_ps = longint'(header[6]);
        adc_first_ps   = longint'(header[7]);
        core_first_ps  = longint'(header[8]);
        hclk_first_ps  = longint'(header[17]);
        u_adc.load({directory, "samples.hex"}, int'(header[0]));
        u_search.load({directory, "reports.hex"}, int'(header[1]));
        $readmemh({directory, "writes.hex"}, write_list, 0, 3 * write_count - 1);
        watchdog_ns = origin_ns() + real'(header[10]) + ps_to_ns(adc_period_ps) * real'(header[0]);
        clocks_configured = 1;

        // Bring-up as the case's own run does it
        wait_until_ns(origin_ns() + real'(header[9]));
        rst_core_n = 1'b1;
        release_hresetn();
        wait_core_ready(20);
        for (int i = 0; i < write_count; i++)
            if (write_list[3*i] == 0)
                reg_write(write_list[3*i+1][11:0], write_list[3*i+2]);
        wait_until_ns(origin_ns() + real'(header[10]));
        rst_adc_n = 1'b1;
        u_adc.start();
        u_search.enabled = 1;
        discover_fingers();
        if (u_search.report_count != finger_count)
            fail($sformatf("the bound case in %s has %0d reports for %0d fingers", directory, u_search.report_count,
                           finger_count));

        // Every report taken. The last finger starts at the next symbol
        // boundary and ends that symbol with all the others.
        u_search.wait_idle(20000, done);
        if (!done) begin
            fail("the bound case's reports were not all accepted");
            return;
        end
        first_delay = int'(u_search.report_word[0][29:16]);
        boundary = u_adc.driven_index + 1;
        while ((boundary - first_delay) % 128 != 0)
            boundary++;
        wait_sample_core(boundary + 8);
        for (int f = 0; f < finger_count; f++) begin
            reg_read(ADDR_FINGER_STATUS + 12'(4 * f), status);
            if (status[1:0] !== 2'd2)
                fail($sformatf("FINGER_STATUS%0d reads %08h, not ACTIVE, before the common dump", f, status));
        end
        wait_sample_core(boundary + 127);
        core_cycles(DUMP_LAG + 2);
        note($sformatf("shift entered at core cycle %0d, the dumps of sample %0d pending", core_cycle,
                       boundary + 127));
        reached = 1;
    endtask

    // Shift and capture on scan_clk, counted in rising edges, ending on the
    // falling edge after the last capture with scan_en low. test_mode rises
    // while the clk_core pin is high, so that its mux gives no extra rising
    // edge.
    task automatic scan_loads(input int shift_cycles);
        #1;
        u_ahb.checking = 0;
        u_symbols.ready_level = 0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        for (int load = 0; load < SHIFT_LOADS; load++) begin
            for (int cycle = 0; cycle < shift_cycles; cycle++) begin
                @(posedge scan_clk);
                @(negedge scan_clk);
                scan_in = 8'($urandom);
            end
            scan_en = 1'b0;
            @(posedge scan_clk);
            @(negedge scan_clk);
            if (load < SHIFT_LOADS - 1)
                scan_en = 1'b1;
        end
    endtask

    task automatic assert_every_reset();
        rst_core_n = 1'b0;
        rst_adc_n = 1'b0;
        assert_hresetn();
    endtask

    task automatic test_shift_pending();
        bit reached;

        bound_to_common_dump(reached);
        if (!reached)
            return;
        scan_loads(SHIFT_CYCLES);

        // Test left with every reset asserted
        assert_every_reset();
        test_mode = 1'b0;
        scan_in = '0;
        u_ahb.checking = 1;
        u_symbols.ready_level = 1;
        note($sformatf("test left after %0d loads of %0d shift cycles and a capture", SHIFT_LOADS, SHIFT_CYCLES));
        power_on_again();
        test_vectors("bound");
    endtask

    task automatic test_late_reset();
        bit reached;
        realtime left_ns;

        bound_to_common_dump(reached);
        if (!reached)
            return;
        scan_loads(LATE_SHIFT_CYCLES);

        // Test left with the resets released. test_mode falls whatever the
        // phase of clk_core, so its mux may give one early rising edge; the
        // state is of no further use until the resets (integration notes,
        // section 7.3).
        scan_clk_held = 1;
        #(LATE_EXIT_NS);
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        left_ns = $realtime;
        note($sformatf("test left at %0.3f ns with the resets released, %0d loads of %0d shift cycles, clk_core %s",
                       left_ns, SHIFT_LOADS, LATE_SHIFT_CYCLES, clk_core ? "high" : "low"));

        // Resets late
        #(LATE_RESET_NS);
        assert_every_reset();
        u_ahb.checking = 1;
        u_symbols.ready_level = 1;
        note($sformatf("every reset asserted %0.3f us after test", ($realtime - left_ns) / 1000.0));
        power_on_again();
        scan_clk_held = 0;
        test_vectors("bound");
    endtask

    // =========================================================================
    // Run selection
    // =========================================================================
    initial begin
        real period_ns;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "registers";
        if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 0.0)
            core_period_ps = longint'(period_ns * 1000.0);

        if ($test$plusargs("verbose"))
            u_symbols.verbose = 1;
        $display("run %s: clk_core %0d ps", test_name, core_period_ps);
        case (test_name)
            "registers":       test_registers();
            "handshake_sweep": test_handshake_sweep();
            "workload", "alignment", "window", "carrier", "allocator", "backpressure",
            "reset_core", "reset_adc", "reset_ahb", "lap", "bound": begin
                test_vectors(test_name);
                test_further_vectors();
            end
            "shift_pending":   test_shift_pending();
            "late_reset":      test_late_reset();
            default: begin
                clocks_configured = 1;
                fail($sformatf("unknown run %s", test_name));
            end
        endcase
        finish_run();
    end

endmodule
