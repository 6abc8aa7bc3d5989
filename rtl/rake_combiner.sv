// ============================================================================
// rake_combiner.sv    Symbol scheduling, weighted sum and output FIFO
// ============================================================================

module rake_combiner #(
  parameter int NUM_FINGERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      slot_phase,
  input  logic                      clear_all,
  input  logic [13:0]               timeline,
  input  logic                      sample_valid,
  input  logic                      first_sample,
  input  logic [13:0]               combine_delay,
  input  logic [3:0]                code_enable,
  input  logic [4:0]                output_shift,

  input  logic                      slot_set_valid,
  input  logic [3:0]                slot_set_finger,
  input  logic [6:0]                slot_set_symbol,

  output logic                      ram_read,
  output logic [8:0]                ram_read_addr,
  input  logic [NUM_FINGERS*32-1:0] ram_rdata,
  input  logic [NUM_FINGERS-1:0]    ram_rdata_valid,

  output logic                      sym_valid,
  input  logic                      sym_ready,
  output logic [31:0]               sym_data,
  output logic                      drop_event
);

  localparam int WALK_WIDTH   = (NUM_FINGERS > 1) ? $clog2(NUM_FINGERS) : 1;
  localparam int READ_SPACING = NUM_FINGERS + (NUM_FINGERS % 2);
  localparam int ACC_WIDTH    = 24;
  localparam int FIFO_DEPTH   = 8;

  // --------------------------------------------------------------------------
  // Arithmetic functions
  // --------------------------------------------------------------------------
  function automatic logic [10:0] saturate11(input logic signed [ACC_WIDTH-1:0] value);
    logic fits;
    fits = (&value[ACC_WIDTH-1:10]) | ~(|value[ACC_WIDTH-1:10]);
    if (fits) begin
      return value[10:0];
    end
    return value[ACC_WIDTH-1] ? 11'h400 : 11'h3FF;
  endfunction

  // ==========================================================================
  // Slot valid bits
  // ==========================================================================
  logic         clear_pending;
  logic [6:0]   clear_symbol;
  logic [127:0] set_decode;
  logic [127:0] clear_decode;
  logic [6:0]   symbol;

  logic [127:0]           valid_bits [NUM_FINGERS];
  logic [NUM_FINGERS-1:0] symbol_column;

  assign set_decode   = 128'd1 << slot_set_symbol;
  assign clear_decode = clear_all ? '1 : (clear_pending ? (128'd1 << clear_symbol) : '0);

  // A set and a clear of the same bit in one cycle leave it clear.
  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_valid
    logic set_finger;
    logic row_enable;
    logic row_clk;

    assign set_finger = slot_set_valid && (slot_set_finger == 4'(f));
    assign row_enable = set_finger || clear_pending || clear_all;

    rake_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    logic [127:0] row;

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        row <= (row | (set_finger ? set_decode : '0)) & ~clear_decode;
      end
    end

    assign valid_bits[f] = row;

    assign symbol_column[f] = valid_bits[f][symbol];
  end

  // ==========================================================================
  // Symbol sequencer
  // ==========================================================================
  logic                   symbol_valid;
  logic [13:0]            negated_delay;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0]            start_offset;
  logic [13:0]            due_distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   due;

  logic                   busy;
  logic [3:0]             codes_left;
  logic [NUM_FINGERS-1:0] symbol_mask;
  logic [2:0]             enabled_count;
  logic [3:0]             reserved;
  logic [4:0]             reserved_after;
  logic                   room;
  logic                   start;
  logic                   accept;
  logic                   finish;
  logic                   push;
  logic                   pop;

  logic [3:0]             read_gap;
  logic                   issue_read;
  logic [1:0]             read_code;
  logic                   read_last;

  // --------------------------------------------------------------------------
  // Due rule
  // --------------------------------------------------------------------------
  assign negated_delay = 14'd0 - combine_delay;
  assign start_offset  = {1'b0, negated_delay} + 15'd127;
  assign due_distance  = timeline - combine_delay - {symbol, 7'b0};
  assign due           = symbol_valid && !due_distance[13];

  // --------------------------------------------------------------------------
  // Start, drop and code order
  // --------------------------------------------------------------------------
  assign enabled_count  = 3'(code_enable[0]) + 3'(code_enable[1]) + 3'(code_enable[2]) + 3'(code_enable[3]);
  assign reserved_after = {1'b0, reserved} + 5'(enabled_count);
  assign room           = reserved_after <= 5'(FIFO_DEPTH);
  assign start          = due && !busy;
  assign accept         = start && room && (code_enable != '0);

  always_comb begin
    read_code = 2'd3;
    for (int j = 3; j >= 0; j--) begin
      if (codes_left[j]) begin
        read_code = 2'(j);
      end
    end
  end

  assign read_last  = (codes_left & (codes_left - 4'd1)) == '0;
  assign issue_read = busy && (read_gap == '0) && !slot_phase;
  assign finish     = (start && !accept) || (issue_read && read_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol        <= '0;
      symbol_valid  <= 1'b0;
      busy          <= 1'b0;
      codes_left    <= '0;
      symbol_mask   <= '0;
      reserved      <= '0;
      read_gap      <= '0;
      clear_pending <= 1'b0;
      clear_symbol  <= '0;
      drop_event    <= 1'b0;
    end else begin
      if (first_sample && sample_valid) begin
        symbol       <= start_offset[13:7];
        symbol_valid <= 1'b1;
      end else if (finish) begin
        symbol <= symbol + 7'd1;
      end

      clear_pending <= finish;
      if (finish) begin
        clear_symbol <= symbol;
      end
      drop_event <= start && !room;

      if (accept) begin
        busy        <= 1'b1;
        codes_left  <= code_enable;
        symbol_mask <= symbol_column;
      end else if (issue_read) begin
        codes_left[read_code] <= 1'b0;
        if (read_last) begin
          busy <= 1'b0;
        end
      end

      reserved <= reserved + (accept ? 4'(enabled_count) : 4'd0) - (pop ? 4'd1 : 4'd0);

      // The next read waits until the walk over the capture registers is done,
      // which also keeps every read on a slot_phase high cycle.
      if (issue_read) begin
        read_gap <= 4'(READ_SPACING - 1);
      end else if (read_gap != '0) begin
        read_gap <= read_gap - 4'd1;
      end
    end
  end

  // ==========================================================================
  // Deskew reads and read bus walk
  // ==========================================================================
  logic                         data_clk;
  logic                         data_enable;

  logic [NUM_FINGERS-1:0]       mask_a;
  logic [NUM_FINGERS-1:0]       mask_b;
  logic [NUM_FINGERS-1:0]       mask_c;
  logic [NUM_FINGERS-1:0]       walk_mask;
  logic [5:0]                   tag_a;
  logic [5:0]                   tag_b;
  logic [5:0]                   tag_c;
  logic [5:0]                   walk_tag;

  logic [31:0]                  walk_word;
  logic                         walk_contributes;

  logic                         bus_contributes;
  logic                         bus_first;
  logic                         bus_last;
  logic [5:0]                   bus_tag;
  logic [7:0]                   bus_weight;
  logic signed [11:0]           bus_in_phase;
  logic signed [11:0]           bus_quadrature;

  logic                         product_contributes;
  logic                         product_first;
  logic                         product_last;
  logic [5:0]                   product_tag;
  logic signed [20:0]           product_in_phase;
  logic signed [20:0]           product_quadrature;

  logic signed [ACC_WIDTH-1:0]  sum_in_phase;
  logic signed [ACC_WIDTH-1:0]  sum_quadrature;
  logic [3:0]                   sum_count;
  logic [5:0]                   sum_tag;

  logic                   read_valid_b;
  logic                   read_valid_c;
  logic                   walking;
  logic [WALK_WIDTH-1:0]  walk_index;
  logic                   bus_valid;
  logic                   product_valid;
  logic                   sum_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read      <= 1'b0;
      read_valid_b  <= 1'b0;
      read_valid_c  <= 1'b0;
      walking       <= 1'b0;
      walk_index    <= '0;
      bus_valid     <= 1'b0;
      product_valid <= 1'b0;
      sum_done      <= 1'b0;
    end else begin
      ram_read     <= issue_read;
      read_valid_b <= ram_read;
      read_valid_c <= read_valid_b;

      if (read_valid_c) begin
        walking    <= 1'b1;
        walk_index <= '0;
      end else if (walking) begin
        // The index stops on the last finger, so that the read bus never
        // selects beyond the SRAMs that exist
        if (walk_index == WALK_WIDTH'(NUM_FINGERS - 1)) begin
          walking <= 1'b0;
        end else begin
          walk_index <= walk_index + 1'b1;
        end
      end

      bus_valid     <= walking;
      product_valid <= bus_valid;
      sum_done      <= product_valid && product_last;
    end
  end

  // --------------------------------------------------------------------------
  // Read tags, bus and multiply-accumulate
  // --------------------------------------------------------------------------
  // Read data and mask padded to a power of two, so that no index reads
  // past the last SRAM
  localparam int WALK_RANGE = 1 << WALK_WIDTH;

  logic [WALK_RANGE*32-1:0] rdata_all;
  logic [WALK_RANGE-1:0]    mask_all;

  assign rdata_all = (WALK_RANGE*32)'(ram_rdata);
  assign mask_all  = WALK_RANGE'(walk_mask);

  assign walk_word        = rdata_all[walk_index*32 +: 32];
  assign walk_contributes = mask_all[walk_index];

  assign data_enable = issue_read || ram_read || read_valid_b || read_valid_c || walking || bus_valid || product_valid;

  rake_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (issue_read) begin
      ram_read_addr <= {read_code, symbol};
      mask_a        <= symbol_mask;
      tag_a         <= {read_code, symbol[3:0]};
    end
    mask_b <= mask_a;
    tag_b  <= tag_a;
    mask_c <= mask_b;
    tag_c  <= tag_b;
    if (read_valid_c) begin
      walk_mask <= mask_c;
      walk_tag  <= tag_c;
    end

    // Words of fingers without a valid slot are forced to zero, so unwritten
    // SRAM contents never reach the sum.
    bus_contributes <= walk_contributes;
    bus_first       <= walk_index == '0;
    bus_last        <= walk_index == WALK_WIDTH'(NUM_FINGERS - 1);
    bus_tag         <= walk_tag;
    bus_weight      <= walk_contributes ? walk_word[7:0] : '0;
    bus_in_phase    <= walk_contributes ? walk_word[31:20] : '0;
    bus_quadrature  <= walk_contributes ? walk_word[19:8] : '0;

    product_contributes <= bus_contributes;
    product_first       <= bus_first;
    product_last        <= bus_last;
    product_tag         <= bus_tag;
    product_in_phase    <= $signed({1'b0, bus_weight}) * bus_in_phase;
    product_quadrature  <= $signed({1'b0, bus_weight}) * bus_quadrature;

    if (product_valid) begin
      sum_in_phase   <= (product_first ? '0 : sum_in_phase) + ACC_WIDTH'(product_in_phase);
      sum_quadrature <= (product_first ? '0 : sum_quadrature) + ACC_WIDTH'(product_quadrature);
      sum_count      <= (product_first ? 4'd0 : sum_count) + 4'(product_contributes);
      sum_tag        <= product_tag;
    end
  end

  // ==========================================================================
  // Output FIFO
  // ==========================================================================
  logic [31:0]                     fifo_word [FIFO_DEPTH];
  logic [$clog2(FIFO_DEPTH)-1:0]   write_pointer;
  logic [$clog2(FIFO_DEPTH)-1:0]   read_pointer;
  logic [$clog2(FIFO_DEPTH):0]     fill;
  logic [$clog2(FIFO_DEPTH):0]     fill_next;
  logic [31:0]                     push_word;
  logic signed [ACC_WIDTH-1:0]     scaled_in_phase;
  logic signed [ACC_WIDTH-1:0]     scaled_quadrature;

  assign push = sum_done;
  assign pop  = sym_valid && sym_ready;

  assign scaled_in_phase   = sum_in_phase >>> output_shift;
  assign scaled_quadrature = sum_quadrature >>> output_shift;
  assign push_word         = {sum_tag[5:4], sum_count, sum_tag[3:0], saturate11(scaled_in_phase), saturate11(scaled_quadrature)};

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic word_clk;

    rake_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == i)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    logic [31:0] word;

    always_ff @(posedge word_clk) begin
      word <= push_word;
    end

    assign fifo_word[i] = word;
  end

  assign fill_next = fill + 4'(push) - 4'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      sym_valid     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill      <= fill_next;
      sym_valid <= fill_next != '0;
    end
  end

  assign sym_data = fifo_word[read_pointer];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) ram_read |-> slot_phase)
    else $error("deskew read outside its slot");

  assert property (@(posedge clk) disable iff (!rst_n) push |-> (fill != 4'(FIFO_DEPTH)) || pop)
    else $error("output FIFO overflow");

  assert property (@(posedge clk) disable iff (!rst_n) (|ram_rdata_valid) |-> (&ram_rdata_valid) && walking && (walk_index == '0))
    else $error("read data returned outside the walk start");

  assert property (@(posedge clk) disable iff (!rst_n) (walking && (walk_index == '0)) |-> (&ram_rdata_valid))
    else $error("read data missing at the walk start");

  assert property (@(posedge clk) disable iff (!rst_n) read_valid_c |-> !walking || (walk_index == WALK_WIDTH'(NUM_FINGERS - 1)))
    else $error("read bus walk overrun");

endmodule
