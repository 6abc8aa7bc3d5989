// ============================================================================
// noia_rake.sv    Dual-antenna rake receiver, top level
// ============================================================================

module noia_rake #(
  parameter int FINGERS_PER_BANK = 3
) (
  // west, ADC
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [23:0] adc_sample,

  // north, AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // BUSY is taken as IDLE, so only the upper bit is read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // east, searcher
  input  logic        srch_valid,
  output logic        srch_ready,
  input  logic [31:0] srch_data,
  output logic        srch_epoch,

  // east, combined symbols
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [31:0] sym_data,

  // south, core clock, reset and test
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int NUM_FINGERS = 2 * FINGERS_PER_BANK;

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------
  // clocks and resets
  logic                      core_clk;
  logic                      adc_clk;
  logic                      ahb_clk;
  // Each reset also opens a clock gate or blocks a request by its level
  /* verilator lint_off SYNCASYNCNET */
  logic                      core_rst_n;
  logic                      adc_wr_rst_n;
  logic                      ahb_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                      adc_running;
  logic                      adc_break;

  // sample broadcast
  logic                      pop;
  logic                      sample_valid;
  logic [23:0]               sample;
  logic [13:0]               timeline;
  logic [13:0]               next_timeline;
  logic                      first_sample;
  logic                      slot_phase;
  logic                      overflow_event;

  // configuration
  logic                      run;
  logic [13:0]               combine_delay;
  logic [23:0]               code_walsh;
  logic [3:0]                code_enable;
  logic [9:0]                scramble_seed;
  logic [3:0]                carrier_kp;
  logic [3:0]                carrier_ki;
  logic [15:0]               code_loop_threshold;
  logic [15:0]               lock_threshold;
  logic [2:0]                alpha;
  logic [4:0]                comp_shift;
  logic [4:0]                output_shift;

  // allocator
  logic [NUM_FINGERS-1:0]    assign_valid;
  logic                      assign_antenna;
  logic [13:0]               assign_delay;
  logic [3:0]                assign_tag;
  logic [NUM_FINGERS-1:0]    retire;
  logic                      refused_window;
  logic                      refused_busy;
  logic                      duplicate;
  logic                      unknown_tag;
  logic                      replaced;
  logic                      retired_window;

  // finger status and dumps
  logic [NUM_FINGERS*2-1:0]  finger_state;
  logic [NUM_FINGERS-1:0]    finger_antenna;
  logic [NUM_FINGERS*4-1:0]  finger_tag;
  logic [NUM_FINGERS*14-1:0] finger_delay;
  logic [NUM_FINGERS-1:0]    finger_locked;
  logic [NUM_FINGERS-1:0]    engine_take;
  logic [NUM_FINGERS-1:0]    dump_pending;
  logic [NUM_FINGERS-1:0]    dump_first;
  logic [NUM_FINGERS*7-1:0]  dump_symbol;
  logic [NUM_FINGERS*14-1:0] dump_pilot_i;
  logic [NUM_FINGERS*14-1:0] dump_pilot_q;
  logic [NUM_FINGERS*56-1:0] dump_data_i;
  logic [NUM_FINGERS*56-1:0] dump_data_q;

  // deskew memories
  logic [NUM_FINGERS-1:0]    ram_write;
  logic [8:0]                ram_write_addr;
  logic [31:0]               ram_write_data;
  logic                      ram_read;
  logic [8:0]                ram_read_addr;
  logic [8:0]                ram_addr;
  logic [NUM_FINGERS*32-1:0] ram_rdata;
  logic [NUM_FINGERS-1:0]    ram_rdata_valid;
  logic                      slot_set_valid;
  logic [3:0]                slot_set_finger;
  logic [6:0]                slot_set_symbol;
  logic                      drop_event;

  // register bridge
  logic                      request;
  logic [9:0]                request_address;
  logic                      request_write;
  logic [31:0]               request_wdata;
  logic                      acknowledge;
  logic [31:0]               read_data;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  rake_clock_reset u_clock_reset (
    .clk_core_pin (clk_core),
    .clk_adc_pin  (clk_adc),
    .hclk_pin     (hclk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rst_core_n   (rst_core_n),
    .rst_adc_n    (rst_adc_n),
    .hresetn      (hresetn),
    .clk_core     (core_clk),
    .clk_adc      (adc_clk),
    .hclk         (ahb_clk),
    .core_rst_n   (core_rst_n),
    .adc_wr_rst_n (adc_wr_rst_n),
    .hclk_rst_n   (ahb_rst_n),
    .adc_running  (adc_running)
  );

  assign adc_break = !adc_running;

  // --------------------------------------------------------------------------
  // Sample FIFO and timeline
  // --------------------------------------------------------------------------
  rake_sample_fifo u_sample_fifo (
    .clk_adc        (adc_clk),
    .wr_rst_n       (adc_wr_rst_n),
    .adc_sample     (adc_sample),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .flush          (adc_break),
    .pop            (pop),
    .sample_valid   (sample_valid),
    .sample         (sample),
    .overflow_event (overflow_event)
  );

  rake_timeline u_timeline (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .pop           (pop),
    .sample_valid  (sample_valid),
    .timeline      (timeline),
    .next_timeline (next_timeline),
    .first_sample  (first_sample),
    .srch_epoch    (srch_epoch),
    .slot_phase    (slot_phase)
  );

  // --------------------------------------------------------------------------
  // Allocator
  // --------------------------------------------------------------------------
  rake_allocator #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_allocator (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .run            (run),
    .clear_all      (adc_break),
    .combine_delay  (combine_delay),
    .srch_valid     (srch_valid),
    .srch_ready     (srch_ready),
    .srch_data      (srch_data),
    .finger_state   (finger_state),
    .finger_tag     (finger_tag),
    .finger_antenna (finger_antenna),
    .finger_delay   (finger_delay),
    .assign_valid   (assign_valid),
    .assign_antenna (assign_antenna),
    .assign_delay   (assign_delay),
    .assign_tag     (assign_tag),
    .retire         (retire),
    .refused_window (refused_window),
    .refused_busy   (refused_busy),
    .duplicate      (duplicate),
    .unknown_tag    (unknown_tag),
    .replaced       (replaced),
    .retired_window (retired_window)
  );

  // --------------------------------------------------------------------------
  // Fingers, bank 0 then bank 1
  // --------------------------------------------------------------------------
  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_finger
    rake_finger #(
      .INDEX (f)
    ) u_finger (
      .clk                 (core_clk),
      .rst_n               (core_rst_n),
      .scan_en             (scan_en),
      .sample_valid        (sample_valid),
      .sample              (sample),
      .next_timeline       (next_timeline),
      .assign_valid        (assign_valid[f]),
      .assign_antenna      (assign_antenna),
      .assign_delay        (assign_delay),
      .assign_tag          (assign_tag),
      .retire              (retire[f]),
      .code_walsh          (code_walsh),
      .scramble_seed       (scramble_seed),
      .carrier_kp          (carrier_kp),
      .carrier_ki          (carrier_ki),
      .code_loop_threshold (code_loop_threshold),
      .lock_threshold      (lock_threshold),
      .state               (finger_state[f*2 +: 2]),
      .antenna             (finger_antenna[f]),
      .tag                 (finger_tag[f*4 +: 4]),
      .delay               (finger_delay[f*14 +: 14]),
      .locked              (finger_locked[f]),
      .engine_take         (engine_take[f]),
      .dump_pending        (dump_pending[f]),
      .dump_first          (dump_first[f]),
      .dump_symbol         (dump_symbol[f*7 +: 7]),
      .dump_pilot_i        (dump_pilot_i[f*14 +: 14]),
      .dump_pilot_q        (dump_pilot_q[f*14 +: 14]),
      .dump_data_i         (dump_data_i[f*56 +: 56]),
      .dump_data_q         (dump_data_q[f*56 +: 56])
    );
  end

  // --------------------------------------------------------------------------
  // Symbol engine
  // --------------------------------------------------------------------------
  rake_symbol_engine #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_symbol_engine (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slot_phase      (slot_phase),
    .clear_all       (adc_break),
    .alpha           (alpha),
    .comp_shift      (comp_shift),
    .dump_pending    (dump_pending),
    .dump_first      (dump_first),
    .dump_symbol     (dump_symbol),
    .dump_pilot_i    (dump_pilot_i),
    .dump_pilot_q    (dump_pilot_q),
    .dump_data_i     (dump_data_i),
    .dump_data_q     (dump_data_q),
    .engine_take     (engine_take),
    .ram_write       (ram_write),
    .ram_write_addr  (ram_write_addr),
    .ram_write_data  (ram_write_data),
    .slot_set_valid  (slot_set_valid),
    .slot_set_finger (slot_set_finger),
    .slot_set_symbol (slot_set_symbol)
  );

  // --------------------------------------------------------------------------
  // Deskew memories, one per finger
  // --------------------------------------------------------------------------
  // Writes and reads fall on opposite slot phases, so one address bus serves
  assign ram_addr = ram_read ? ram_read_addr : ram_write_addr;

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_deskew
    rake_deskew_ram u_deskew_ram (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .write       (ram_write[f]),
      .read        (ram_read),
      .addr        (ram_addr),
      .wdata       (ram_write_data),
      .rdata       (ram_rdata[f*32 +: 32]),
      .rdata_valid (ram_rdata_valid[f])
    );
  end

  // --------------------------------------------------------------------------
  // Combiner
  // --------------------------------------------------------------------------
  rake_combiner #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_combiner (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slot_phase      (slot_phase),
    .clear_all       (adc_break),
    .timeline        (timeline),
    .sample_valid    (sample_valid),
    .first_sample    (first_sample),
    .combine_delay   (combine_delay),
    .code_enable     (code_enable),
    .output_shift    (output_shift),
    .slot_set_valid  (slot_set_valid),
    .slot_set_finger (slot_set_finger),
    .slot_set_symbol (slot_set_symbol),
    .ram_read        (ram_read),
    .ram_read_addr   (ram_read_addr),
    .ram_rdata       (ram_rdata),
    .ram_rdata_valid (ram_rdata_valid),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_data        (sym_data),
    .drop_event      (drop_event)
  );

  // --------------------------------------------------------------------------
  // Registers and AHB slave
  // --------------------------------------------------------------------------
  rake_ahb_slave #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_ahb_slave (
    .hclk              (ahb_clk),
    .hresetn           (ahb_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans_active (ahb_htrans[1]),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .read_data         (read_data),
    .core_rst_n        (core_rst_n)
  );

  rake_register_file #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_register_file (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .request             (request),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_wdata       (request_wdata),
    .acknowledge         (acknowledge),
    .read_data           (read_data),
    .run                 (run),
    .combine_delay       (combine_delay),
    .code_walsh          (code_walsh),
    .code_enable         (code_enable),
    .scramble_seed       (scramble_seed),
    .carrier_kp          (carrier_kp),
    .carrier_ki          (carrier_ki),
    .code_loop_threshold (code_loop_threshold),
    .lock_threshold      (lock_threshold),
    .alpha               (alpha),
    .comp_shift          (comp_shift),
    .output_shift        (output_shift),
    .adc_break           (adc_break),
    .overflow_event      (overflow_event),
    .drop_event          (drop_event),
    .timeline            (next_timeline),
    .refused_window      (refused_window),
    .refused_busy        (refused_busy),
    .duplicate           (duplicate),
    .unknown_tag         (unknown_tag),
    .replaced            (replaced),
    .retired_window      (retired_window),
    .finger_state        (finger_state),
    .finger_locked       (finger_locked),
    .finger_antenna      (finger_antenna),
    .finger_tag          (finger_tag),
    .finger_delay        (finger_delay)
  );

  // --------------------------------------------------------------------------
  // Scan outputs
  // --------------------------------------------------------------------------
  for (genvar c = 0; c < 8; c++) begin : g_scan
    rake_scan_port u_scan_port (
      .scan_in   (scan_in[c]),
      .test_mode (test_mode),
      .scan_out  (scan_out[c])
    );
  end

endmodule
