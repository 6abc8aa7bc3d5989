// ============================================================================
// rake_deskew_ram.sv    Deskew SRAM with request and capture registers
// ============================================================================

module rake_deskew_ram (
  input  logic        clk,
  // The check below reads the reset as a level
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        rdata_valid
);

  // --------------------------------------------------------------------------
  // Request registers beside the macro
  // --------------------------------------------------------------------------
  logic        request;
  logic        request_clk;
  logic        chip_select_n;
  logic        write_enable_n;
  logic [8:0]  address;
  logic [31:0] write_data;
  logic        read_issued;
  logic        read_return;

  assign request = write || read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_select_n  <= 1'b1;
      write_enable_n <= 1'b1;
      read_issued    <= 1'b0;
      read_return    <= 1'b0;
      rdata_valid    <= 1'b0;
    end else begin
      chip_select_n  <= !request;
      write_enable_n <= !write;
      read_issued    <= read;
      read_return    <= read_issued;
      rdata_valid    <= read_return;
    end
  end

  rake_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    address    <= addr;
    write_data <= wdata;
  end

  // --------------------------------------------------------------------------
  // Macro, port 0 only
  // --------------------------------------------------------------------------
  logic [31:0] read_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (chip_select_n),
    .web0   (write_enable_n),
    .wmask0 (4'hF),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout1  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // --------------------------------------------------------------------------
  // Capture registers
  // --------------------------------------------------------------------------
  // dout0 changes after the falling edge and turns unknown just after the
  // rising one, so it drives nothing but these registers, clocked only on
  // the edge that ends a read.
  logic capture_clk;

  rake_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_return),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= read_data;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) !(write && read))
    else $error("deskew write and read requested together");

endmodule
