// ============================================================================
// rake_register_file.sv    Control and status registers, clk_core half
// ============================================================================

module rake_register_file
  import rake_pkg::*;
#(
  parameter int NUM_FINGERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // bridge from hclk
  input  logic                      request,
  input  logic [9:0]                request_address,
  input  logic                      request_write,
  input  logic [31:0]               request_wdata,
  output logic                      acknowledge,
  output logic [31:0]               read_data,

  // configuration
  output logic                      run,
  output logic [13:0]               combine_delay,
  output logic [23:0]               code_walsh,
  output logic [3:0]                code_enable,
  output logic [9:0]                scramble_seed,
  output logic [3:0]                carrier_kp,
  output logic [3:0]                carrier_ki,
  output logic [15:0]               code_loop_threshold,
  output logic [15:0]               lock_threshold,
  output logic [2:0]                alpha,
  output logic [4:0]                comp_shift,
  output logic [4:0]                output_shift,

  // status sources
  input  logic                      adc_break,
  input  logic                      overflow_event,
  input  logic                      drop_event,
  input  logic [13:0]               timeline,
  input  logic                      refused_window,
  input  logic                      refused_busy,
  input  logic                      duplicate,
  input  logic                      unknown_tag,
  input  logic                      replaced,
  input  logic                      retired_window,
  input  logic [NUM_FINGERS*2-1:0]  finger_state,
  input  logic [NUM_FINGERS-1:0]    finger_locked,
  input  logic [NUM_FINGERS-1:0]    finger_antenna,
  input  logic [NUM_FINGERS*4-1:0]  finger_tag,
  input  logic [NUM_FINGERS*14-1:0] finger_delay
);

  logic        request_seen;
  logic        request_last;
  logic        access;
  logic        write_access;
  logic        config_write;
  logic        config_clock_enable;
  logic        config_clk;
  logic        clear_counts;
  logic [2:0]  status_clear;

  logic [31:0] code_select;
  logic [2:0]  status;

  logic [7:0]  overflow_count;
  logic [7:0]  drop_count;
  logic [7:0]  refused_window_count;
  logic [7:0]  refused_busy_count;
  logic [7:0]  duplicate_count;
  logic [7:0]  unknown_tag_count;
  logic [7:0]  replaced_count;
  logic [7:0]  retired_window_count;

  logic [9:0]  finger_word;
  logic [31:0] finger_status [NUM_FINGERS];
  logic [31:0] read_value;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  // No reset here: the chain keeps following the request through a core
  // reset, and request_last, which resets high, hides a request that was
  // already up when the reset ended.
  rake_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b1;
    end else begin
      request_last <= request_seen;
    end
  end

  assign access       = request_seen && !request_last;
  assign write_access = access && request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  assign config_write = write_access &&
                        (request_address >= REG_CTRL) &&
                        (request_address <= REG_OUTPUT_SHIFT) &&
                        (request_address != REG_STATUS);

  // The gate is also open during reset. Simulation starts with the reset
  // already low and gives no reset edge, so the registers then load their
  // reset values on the clock instead.
  assign config_clock_enable = config_write || !rst_n;

  rake_clock_gate u_config_clock_gate (
    .clk       (clk),
    .enable    (config_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      run                 <= 1'b0;
      combine_delay       <= COMBINE_DELAY_RESET;
      code_select         <= CODE_SELECT_RESET;
      code_enable         <= CODE_ENABLE_RESET;
      scramble_seed       <= SCRAMBLE_SEED_RESET;
      carrier_kp          <= CARRIER_KP_RESET;
      carrier_ki          <= CARRIER_KI_RESET;
      code_loop_threshold <= CODE_LOOP_THRESHOLD_RESET;
      lock_threshold      <= LOCK_THRESHOLD_RESET;
      alpha               <= ALPHA_RESET;
      comp_shift          <= COMP_SHIFT_RESET;
      output_shift        <= OUTPUT_SHIFT_RESET;
    end else if (config_write) begin
      case (request_address)
        REG_CTRL: begin
          run <= request_wdata[0];
        end
        REG_COMBINE_DELAY: begin
          combine_delay <= request_wdata[13:0];
        end
        REG_CODE_SELECT: begin
          code_select <= request_wdata;
        end
        REG_CODE_ENABLE: begin
          code_enable <= request_wdata[3:0];
        end
        REG_SCRAMBLE_SEED: begin
          scramble_seed <= request_wdata[9:0];
        end
        REG_CARRIER_GAIN: begin
          carrier_kp <= request_wdata[3:0];
          carrier_ki <= request_wdata[11:8];
        end
        REG_CODE_LOOP_THRESHOLD: begin
          code_loop_threshold <= request_wdata[15:0];
        end
        REG_LOCK_THRESHOLD: begin
          lock_threshold <= request_wdata[15:0];
        end
        REG_ENGINE_CONTROL: begin
          alpha      <= request_wdata[2:0];
          comp_shift <= request_wdata[12:8];
        end
        REG_OUTPUT_SHIFT: begin
          output_shift <= request_wdata[4:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Walsh indices are six bits; the two upper bits of each byte are kept
  // for read-back only
  assign code_walsh = {code_select[29:24], code_select[21:16], code_select[13:8], code_select[5:0]};

  // --------------------------------------------------------------------------
  // Sticky status, a hardware set wins over a clear
  // --------------------------------------------------------------------------
  assign status_clear = (write_access && (request_address == REG_STATUS)) ? request_wdata[2:0] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 3'b000;
    end else begin
      status[0] <= adc_break      || (status[0] && !status_clear[0]);
      status[1] <= overflow_event || (status[1] && !status_clear[1]);
      status[2] <= drop_event     || (status[2] && !status_clear[2]);
    end
  end

  // --------------------------------------------------------------------------
  // Saturating counters
  // --------------------------------------------------------------------------
  // The clear is taken one cycle after the write, to keep the wide enable
  // off the crossing path from the holding registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_counts <= 1'b0;
    end else begin
      clear_counts <= write_access && (request_address == REG_CTRL) && request_wdata[1];
    end
  end

  // Clear and count in the same cycle leave a count of one
  function automatic logic [7:0] count_next(input logic [7:0] count, input logic clear, input logic increment);
    logic [7:0] base;
    base = clear ? 8'd0 : count;
    if (increment && (base != 8'hFF)) begin
      return base + 8'd1;
    end
    return base;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count       <= 8'd0;
      drop_count           <= 8'd0;
      refused_window_count <= 8'd0;
      refused_busy_count   <= 8'd0;
      duplicate_count      <= 8'd0;
      unknown_tag_count    <= 8'd0;
      replaced_count       <= 8'd0;
      retired_window_count <= 8'd0;
    end else begin
      overflow_count       <= count_next(overflow_count,       clear_counts, overflow_event);
      drop_count           <= count_next(drop_count,           clear_counts, drop_event);
      refused_window_count <= count_next(refused_window_count, clear_counts, refused_window);
      refused_busy_count   <= count_next(refused_busy_count,   clear_counts, refused_busy);
      duplicate_count      <= count_next(duplicate_count,      clear_counts, duplicate);
      unknown_tag_count    <= count_next(unknown_tag_count,    clear_counts, unknown_tag);
      replaced_count       <= count_next(replaced_count,       clear_counts, replaced);
      retired_window_count <= count_next(retired_window_count, clear_counts, retired_window);
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------
  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_finger_status
    assign finger_status[f] = {10'd0,
                               finger_delay[f*14 +: 14],
                               finger_tag[f*4 +: 4],
                               finger_antenna[f],
                               finger_locked[f],
                               finger_state[f*2 +: 2]};
  end

  assign finger_word = request_address - REG_FINGER_STATUS;

  always_comb begin
    read_value = 32'd0;
    case (request_address)
      REG_ID:                  read_value = ID_VALUE;
      REG_CTRL:                read_value = {31'd0, run};
      REG_STATUS:              read_value = {29'd0, status};
      REG_COMBINE_DELAY:       read_value = {18'd0, combine_delay};
      REG_CODE_SELECT:         read_value = code_select;
      REG_CODE_ENABLE:         read_value = {28'd0, code_enable};
      REG_SCRAMBLE_SEED:       read_value = {22'd0, scramble_seed};
      REG_CARRIER_GAIN:        read_value = {20'd0, carrier_ki, 4'd0, carrier_kp};
      REG_CODE_LOOP_THRESHOLD: read_value = {16'd0, code_loop_threshold};
      REG_LOCK_THRESHOLD:      read_value = {16'd0, lock_threshold};
      REG_ENGINE_CONTROL:      read_value = {19'd0, comp_shift, 5'd0, alpha};
      REG_OUTPUT_SHIFT:        read_value = {27'd0, output_shift};
      REG_TIMELINE:            read_value = {18'd0, timeline};
      REG_FIFO_OVERFLOW_COUNT: read_value = {24'd0, overflow_count};
      REG_SYMBOL_DROP_COUNT:   read_value = {24'd0, drop_count};
      REG_ALLOC_COUNTS:        read_value = {unknown_tag_count, duplicate_count, refused_busy_count, refused_window_count};
      REG_ALLOC_EVENTS:        read_value = {16'd0, retired_window_count, replaced_count};
      default: begin
        if (finger_word < 10'(NUM_FINGERS)) begin
          read_value = finger_status[finger_word[$clog2(NUM_FINGERS)-1:0]];
        end
      end
    endcase
  end

  // Read holding register, sampled by hclk once the acknowledge is seen
  always_ff @(posedge clk) begin
    if (access && !request_write) begin
      read_data <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_acknowledge_follows : assert property (
    @(posedge clk) disable iff (!rst_n)
    access |=> acknowledge
  );

endmodule
