# noia_rake8: limits from the NOIA-RAKE block implementation specification,
# built with four fingers per bank: eight fingers and eight deskew SRAMs

kind = "block"
kit = "sky130hd"
cells = 110000                     # ceiling: twice the estimate of about 55,000 cells at four fingers per bank

[limits]
ir_drop_pct = 3                    # static drop per rail

# Corners: ss 1.60 V 100 C for setup and hold, ff 1.95 V -40 C for hold
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clocks: setup uncertainty 3% of each period, hold 50 ps
[timing]
max_delay_ns = 12.207              # crossings: datapath-only, smaller period of each pair

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.207                 # 81.92 MHz
uncertainty_ns = [0.05, 0.366]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 30.517                 # 32.768 MHz
uncertainty_ns = [0.05, 0.916]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0                   # 20 MHz, shift only
uncertainty_ns = [0.05, 1.5]

# Ports by interface
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [1.0, 10.7]             # to the forwarded clk_adc at the pin
against = "pin"

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["srch_*"]
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]             # scan I/O at 20 MHz
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Layers: met1 to met5, power grid on met4 and met5
[routing]
top_layer = "met5"
top_supply_layer = "met5"

# Each SRAM taken at 4 mW for IR drop
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# Throughput: one combined symbol per code every 320 clk_core cycles, no sample lost
[[goal]]
figure = "bench_cycles_per_symbol"
max = 320

[[goal]]
figure = "bench_dropped_samples"
max = 0

# Power: the clock network's share of the block's power on the workload at tt.
# The six-finger block's clock-power recovery left it at 17.1%; the larger core's
# ungated tree grows with the die's side (about 12%), about 0.7 points of share
[[goal]]
figure = "clock_power_share"
value = "clock_power_mw / power_mw"
max = 0.18
