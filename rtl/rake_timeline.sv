// ============================================================================
// rake_timeline.sv    Half-chip timeline and searcher epoch
// ============================================================================

module rake_timeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pop,
  input  logic        sample_valid,
  output logic [13:0] timeline,
  output logic [13:0] next_timeline,
  output logic        first_sample,
  output logic        srch_epoch,
  output logic        slot_phase
);

  logic started;

  // Value carried by the sample that is popped, then the count moves on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeline      <= 14'd0;
      next_timeline <= 14'd0;
    end else if (pop) begin
      timeline      <= next_timeline;
      next_timeline <= next_timeline + 14'd1;
    end
  end

  // First broadcast sample after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      first_sample <= 1'b0;
    end else begin
      started      <= started | pop;
      first_sample <= pop && !started;
    end
  end

  // Epoch one cycle after timeline zero is broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srch_epoch <= 1'b0;
    end else begin
      srch_epoch <= sample_valid && (timeline == 14'd0);
    end
  end

  // SRAM slot plan, writes on phase 0 and reads on phase 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= ~slot_phase;
    end
  end

endmodule
