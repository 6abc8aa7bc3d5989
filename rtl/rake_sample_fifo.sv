// ============================================================================
// rake_sample_fifo.sv    Asynchronous sample FIFO from clk_adc to clk_core
// ============================================================================

module rake_sample_fifo (
  // clk_adc side
  input  logic        clk_adc,
  input  logic        wr_rst_n,
  input  logic [23:0] adc_sample,

  // clk_core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  output logic        pop,
  output logic        sample_valid,
  output logic [23:0] sample,
  output logic        overflow_event
);

  logic [23:0] memory [8];

  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_synced;
  logic        full;
  logic        overflow_toggle;

  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_synced;
  logic        empty;
  logic        overflow_seen;
  logic        overflow_last;
  logic        overflow_change;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  rake_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk   (clk_adc),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // Full when the write pointer is eight ahead, both top Gray bits differ
  assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});

  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge clk_adc or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_pointer   <= 4'd0;
      write_gray      <= 4'd0;
      overflow_toggle <= 1'b0;
    end else if (full) begin
      overflow_toggle <= ~overflow_toggle;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Storage
  always_ff @(posedge clk_adc) begin
    if (!full) begin
      memory[write_pointer[2:0]] <= adc_sample;
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  rake_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign empty = (read_gray == write_gray_synced);

  // At most one pop every second cycle
  assign pop = !empty && !sample_valid && !flush;

  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
      sample_valid <= 1'b0;
    end else if (flush) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= pop;
      if (pop) begin
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // Broadcast register, the single source for every finger
  always_ff @(posedge clk) begin
    if (pop) begin
      sample <= memory[read_pointer[2:0]];
    end
  end

  // --------------------------------------------------------------------------
  // Overflow count events
  // --------------------------------------------------------------------------
  rake_sync #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_seen)
  );

  // The toggle returns to zero when the write side is reset by rst_adc_n.
  // The change is judged one cycle late so that the flush, which comes from
  // the same reset through another synchronizer, always masks it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_last   <= 1'b0;
      overflow_change <= 1'b0;
      overflow_event  <= 1'b0;
    end else begin
      overflow_last   <= overflow_seen;
      overflow_change <= overflow_seen ^ overflow_last;
      overflow_event  <= overflow_change && !flush;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_pop_spacing : assert property (
    @(posedge clk) disable iff (!rst_n)
    sample_valid |=> !sample_valid
  );

  a_read_written : assert property (
    @(posedge clk) disable iff (!rst_n || !wr_rst_n || flush)
    pop |-> (read_pointer != write_pointer)
  );

  a_write_gray_step : assert property (
    @(posedge clk_adc) disable iff (!wr_rst_n)
    $countones(write_gray ^ $past(write_gray)) <= 1
  );

endmodule
