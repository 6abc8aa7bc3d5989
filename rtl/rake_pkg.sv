// ============================================================================
// rake_pkg.sv    Shared constants of the rake receiver
// ============================================================================

package rake_pkg;

  // --------------------------------------------------------------------------
  // Finger states
  // --------------------------------------------------------------------------
  localparam logic [1:0] FINGER_IDLE    = 2'd0;
  localparam logic [1:0] FINGER_PENDING = 2'd1;
  localparam logic [1:0] FINGER_ACTIVE  = 2'd2;

  // --------------------------------------------------------------------------
  // Combine window, distance C - delay in half-chips
  // --------------------------------------------------------------------------
  localparam logic [13:0] WINDOW_LOW  = 14'd256;
  localparam logic [13:0] WINDOW_HIGH = 14'd16256;

  // --------------------------------------------------------------------------
  // Register offsets, word index haddr[11:2]
  // --------------------------------------------------------------------------
  localparam logic [9:0] REG_ID                  = 10'h000;
  localparam logic [9:0] REG_CTRL                = 10'h001;
  localparam logic [9:0] REG_STATUS              = 10'h002;
  localparam logic [9:0] REG_COMBINE_DELAY       = 10'h003;
  localparam logic [9:0] REG_CODE_SELECT         = 10'h004;
  localparam logic [9:0] REG_CODE_ENABLE         = 10'h005;
  localparam logic [9:0] REG_SCRAMBLE_SEED       = 10'h006;
  localparam logic [9:0] REG_CARRIER_GAIN        = 10'h007;
  localparam logic [9:0] REG_CODE_LOOP_THRESHOLD = 10'h008;
  localparam logic [9:0] REG_LOCK_THRESHOLD      = 10'h009;
  localparam logic [9:0] REG_ENGINE_CONTROL      = 10'h00A;
  localparam logic [9:0] REG_OUTPUT_SHIFT        = 10'h00B;
  localparam logic [9:0] REG_TIMELINE            = 10'h00C;
  localparam logic [9:0] REG_FIFO_OVERFLOW_COUNT = 10'h00D;
  localparam logic [9:0] REG_SYMBOL_DROP_COUNT   = 10'h00E;
  localparam logic [9:0] REG_ALLOC_COUNTS        = 10'h00F;
  localparam logic [9:0] REG_ALLOC_EVENTS        = 10'h010;
  localparam logic [9:0] REG_FINGER_STATUS       = 10'h020;

  // --------------------------------------------------------------------------
  // Register values after reset
  // --------------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE                  = 32'h52414B01;
  localparam logic [13:0] COMBINE_DELAY_RESET       = 14'h1000;
  localparam logic [31:0] CODE_SELECT_RESET         = 32'h04030201;
  localparam logic [3:0]  CODE_ENABLE_RESET         = 4'hF;
  localparam logic [9:0]  SCRAMBLE_SEED_RESET       = 10'h3FF;
  localparam logic [3:0]  CARRIER_KP_RESET          = 4'd8;
  localparam logic [3:0]  CARRIER_KI_RESET          = 4'd12;
  localparam logic [15:0] CODE_LOOP_THRESHOLD_RESET = 16'h1000;
  localparam logic [15:0] LOCK_THRESHOLD_RESET      = 16'h0200;
  localparam logic [2:0]  ALPHA_RESET               = 3'd2;
  localparam logic [4:0]  COMP_SHIFT_RESET          = 5'd14;
  localparam logic [4:0]  OUTPUT_SHIFT_RESET        = 5'd10;

endpackage
