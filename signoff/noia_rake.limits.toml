# noia_rake: limits from the NOIA-RAKE block implementation specification

kind = "block"
kit = "sky130hd"
cells = 80000                      # ceiling: twice the planned 40,000 cells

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

# Outline at 48% utilization, 1.4:1, from the routed cell area at RTL freeze
# (0.654 mm2 with taps, six SRAMs): core about 2,073 x 1,481 um plus a 10 um ring
[[goal]]
figure = "die_area_um2"
min = 3120000
max = 3170000

# Power recovery after release 1.0: on the workload at tt the clock network took
# 16.7 of 78.0 mW, with 1,103 clock gates made from 55 and a buffered subtree under
# most copies; a quarter of its power is to be recovered, with no cost moved elsewhere
[[goal]]
figure = "clock_power_mw"
max = 12.5

[[goal]]
figure = "power_mw"
max = 74.0
