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

# Outline at 48% utilization, 1.4:1, from the routed cell area at the RTL freeze
# of noia_rake8 (0.8667 mm2 with taps, eight SRAMs): core 2,390.62 x 1,708.16 um
# plus the ring, die 2,410.86 x 1,729.92 um (4.171 mm2)
[[goal]]
figure = "die_area_um2"
min = 4165000
max = 4235000

# Power on the workload at tt: release 1.3.1's 70.05 mW by unit, each unit scaled
# by its count at four fingers per bank: SRAMs (4 mW each and their views) and
# fingers by 8/6, the clock network by the registers (10,852 against 8,660), the
# repair, port and fill cells by the synthesized cells (55,265 against 44,173);
# the allocator, front end, engine, register file, combiner and wrappers as in
# release 1.3.1: 32.00 + 18.25 + 13.60 + 16.07 + 6.79 + 3.95 = 90.66 mW
[[goal]]
figure = "power_mw"
max = 90.6
