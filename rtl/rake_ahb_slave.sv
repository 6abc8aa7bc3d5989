// ============================================================================
// rake_ahb_slave.sv    AHB-Lite slave and hclk half of the bridge
// ============================================================================

module rake_ahb_slave
  import rake_pkg::*;
#(
  parameter int NUM_FINGERS = 8
) (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_htrans_active,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // bridge to clk_core
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        core_rst_n
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT_RELEASE,
    STATE_WAIT_ACKNOWLEDGE,
    STATE_ERROR
  } state_t;

  state_t     state;
  logic       acknowledge_seen;
  logic       core_running_seen;
  logic       core_reset_seen;
  logic [9:0] word;
  logic       mapped;
  logic       transfer;
  logic       valid_access;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  // The acknowledge is taken as high after hresetn, so that a new access
  // waits until the core is seen to have dropped it.
  rake_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // The core is taken as running after hresetn, so that an access in the
  // first cycle is not refused before the flag has been sampled.
  rake_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n),
    .q     (core_running_seen)
  );

  assign core_reset_seen = !core_running_seen;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------
  assign word   = ahb_haddr[11:2];
  assign mapped = (word <= REG_ALLOC_EVENTS) ||
                  ((word >= REG_FINGER_STATUS) && (word < REG_FINGER_STATUS + 10'(NUM_FINGERS)));

  // BUSY is taken as IDLE, so only the upper transfer bit is looked at
  assign transfer     = ahb_hsel && ahb_htrans_active && ahb_hready;
  assign valid_access = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00) && mapped && !core_reset_seen;

  // Holding registers have no reset and change only while no request is up
  always_ff @(posedge hclk) begin
    if ((state == STATE_IDLE) && transfer && valid_access) begin
      request_address <= word;
      request_write   <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if ((state == STATE_WAIT_RELEASE) && !acknowledge_seen && request_write) begin
      request_wdata <= ahb_hwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Data phase and handshake
  // --------------------------------------------------------------------------
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state         <= STATE_IDLE;
      request       <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          if (transfer) begin
            ahb_hreadyout <= 1'b0;
            if (valid_access) begin
              state <= STATE_WAIT_RELEASE;
            end else begin
              state     <= STATE_ERROR;
              ahb_hresp <= 1'b1;
            end
          end
        end

        // wait until the core has dropped the previous acknowledge
        STATE_WAIT_RELEASE: begin
          if (core_reset_seen) begin
            state     <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge_seen) begin
            state   <= STATE_WAIT_ACKNOWLEDGE;
            request <= 1'b1;
          end
        end

        STATE_WAIT_ACKNOWLEDGE: begin
          if (core_reset_seen) begin
            state     <= STATE_ERROR;
            request   <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (acknowledge_seen) begin
            state         <= STATE_IDLE;
            request       <= 1'b0;
            ahb_hreadyout <= 1'b1;
            if (!request_write) begin
              ahb_hrdata <= read_data;
            end
          end
        end

        // second cycle of the ERROR response
        default: begin
          state         <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_error_two_cycles : assert property (
    @(posedge hclk) disable iff (!hresetn)
    (ahb_hresp && !ahb_hreadyout) |=> (ahb_hresp && ahb_hreadyout)
  );

  a_request_held : assert property (
    @(posedge hclk) disable iff (!hresetn)
    (request && !acknowledge_seen && !core_reset_seen) |=> request
  );

endmodule
