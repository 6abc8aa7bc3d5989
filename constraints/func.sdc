# =============================================================================
# func.sdc    Functional mode constraints of noia_rake
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 12.207 [get_ports clk_core]
create_clock -name clk_adc  -period 30.517 [get_ports clk_adc]
create_clock -name hclk     -period 20.000 [get_ports hclk]

set_clock_uncertainty -setup 0.366 [get_clocks clk_core]
set_clock_uncertainty -setup 0.916 [get_clocks clk_adc]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_adc hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: the test clock muxes pass the functional clocks and every
# internal reset follows its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off, so the clock gates obey their enables.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port electrical environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its own delays get 10 %.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# -----------------------------------------------------------------------------
# SRAM pin slew
# -----------------------------------------------------------------------------

# The SRAM view limits address and mask slew to 0.04 ns, the edge of its own
# tables, which no driver meets. The layout reads a copy without that limit,
# and the whole design is held to 0.5 ns, the view's limit on its other pins.
set_max_transition 0.5 [current_design]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Searcher, east
set core_clock [at_mean_arrival clk_core]
set srch_inputs  [get_ports {srch_valid srch_data[*]}]
set srch_outputs [get_ports {srch_ready srch_epoch}]
set_input_delay  {*}$core_clock -max 6.1 $srch_inputs
set_input_delay  {*}$core_clock -min 0.0 $srch_inputs
set_output_delay {*}$core_clock -max 6.1 $srch_outputs
set_output_delay {*}$core_clock -min 0.0 $srch_outputs

# Combined symbols, east
set sym_inputs  [get_ports sym_ready]
set sym_outputs [get_ports {sym_valid sym_data[*]}]
set_input_delay  {*}$core_clock -max 5.5 $sym_inputs
set_input_delay  {*}$core_clock -min 0.0 $sym_inputs
set_output_delay {*}$core_clock -max 5.5 $sym_outputs
set_output_delay {*}$core_clock -min 0.0 $sym_outputs

# AHB-Lite, north. hresetn is released on an hclk edge by the fabric, so it
# is an hclk input and its recovery and removal are timed.
set ahb_clock [at_mean_arrival hclk]
set ahb_inputs  [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                            ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$ahb_clock -max 10.0 $ahb_inputs
set_input_delay  {*}$ahb_clock -min 0.0  $ahb_inputs
set_output_delay {*}$ahb_clock -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0  $ahb_outputs

# ADC samples, west. The ADC forwards clk_adc with the data, so the window
# counts from the clk_adc pin and not from the mean register arrival.
set adc_inputs [get_ports {adc_sample[*]}]
set_input_delay -clock clk_adc -max 10.7 $adc_inputs
set_input_delay -clock clk_adc -min 1.0  $adc_inputs

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

# rst_core_n and rst_adc_n are asserted at any time and reach only reset
# synchronizers and the rst_adc_n level synchronizer. scan_in reaches only the
# scan input of the first register of each chain, which ignores it while
# scan_en is 0. None of them follows a functional clock, so they have no input
# delay. Their paths are bounded by the smaller clock period as a datapath-only
# delay, so that a release reaches every first stage within one clk_core
# cycle, and hold has no meaning for an asynchronous edge.
#
# The layout timer leaves a path from a port without input delay untimed. The
# layout stages accept such an endpoint only when every startpoint behind it
# is in asynchronous_inputs and bounded here, so the list keeps this name.
set asynchronous_inputs [get_ports {rst_core_n rst_adc_n scan_in[*]}]
set_max_delay 12.207 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# -----------------------------------------------------------------------------
# Crossings, sample FIFO
# -----------------------------------------------------------------------------

# Every crossing below is bounded by the smaller period of its pair as a
# datapath-only delay, and its hold check is removed. Gray pointers then
# change at most one bit within one capture period, and the FIFO words are
# settled before the pointer that announces them is synchronized. In release
# 1.2 the write side's reset clears the write pointer in one step and the read
# side has no guard against it. From release 1.3.3 that reset returns the
# pointer to zero only at its third clk_adc edge, after the read side's
# synchronizer of the reset has stopped the pops.

# Write pointer Gray code into clk_core
set write_gray  [get_cells u_sample_fifo.write_gray*]
set write_sync  [get_cells u_sample_fifo.u_write_pointer_sync.stage1*]
set_max_delay 12.207 -ignore_clock_latency -from $write_gray -to $write_sync
set_false_path -hold -from $write_gray -to $write_sync

# Read pointer Gray code into clk_adc
set read_gray [get_cells u_sample_fifo.read_gray*]
set read_sync [get_cells u_sample_fifo.u_read_pointer_sync.stage1*]
set_max_delay 12.207 -ignore_clock_latency -from $read_gray -to $read_sync
set_false_path -hold -from $read_gray -to $read_sync

# FIFO words, read in clk_core two pointer synchronizer stages after they
# are written
set fifo_words   [get_cells u_sample_fifo.memory*]
set fifo_capture [get_cells u_sample_fifo.sample\[*]
set_max_delay 12.207 -ignore_clock_latency -from $fifo_words -to $fifo_capture
set_false_path -hold -from $fifo_words -to $fifo_capture

# Write side's reset level into the read side's synchronizer (release 1.3.2
# on). The bound keeps the stop of the pops ahead of the cleared pointer.
set write_reset      [get_cells u_clock_reset.u_adc_reset_sync.stage2*]
set write_reset_sync [get_cells -quiet u_sample_fifo.u_write_reset_sync.stage1*]
if {[llength $write_reset_sync] > 0} {
  set_max_delay 12.207 -ignore_clock_latency -from $write_reset -to $write_reset_sync
  set_false_path -hold -from $write_reset -to $write_reset_sync
}

# Overflow toggle into clk_core
set overflow_toggle [get_cells u_sample_fifo.overflow_toggle*]
set overflow_sync   [get_cells u_sample_fifo.u_overflow_sync.stage1*]
set_max_delay 12.207 -ignore_clock_latency -from $overflow_toggle -to $overflow_sync
set_false_path -hold -from $overflow_toggle -to $overflow_sync

# -----------------------------------------------------------------------------
# Crossings, register bridge
# -----------------------------------------------------------------------------

# Request into clk_core
set request      [get_cells -regexp {u_ahb_slave\.request(\$.*)?}]
set request_sync [get_cells u_register_file.u_request_sync.stage1*]
set_max_delay 12.207 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# Address, write flag and write data holding registers. They load only when a
# request starts and stay stable until the core has acknowledged it.
set request_fields [get_cells {u_ahb_slave.request_address* u_ahb_slave.request_write*
                               u_ahb_slave.request_wdata*}]
set_max_delay 12.207 -ignore_clock_latency -from $request_fields -to [get_clocks clk_core]
set_false_path -hold -from $request_fields -to [get_clocks clk_core]

# Acknowledge into hclk
set acknowledge      [get_cells u_register_file.acknowledge*]
set acknowledge_sync [get_cells u_ahb_slave.u_acknowledge_sync.stage1*]
set_max_delay 12.207 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Read holding register, stable from before the acknowledge until the next
# request
set read_data [get_cells u_register_file.read_data*]
set_max_delay 12.207 -ignore_clock_latency -from $read_data -to [get_clocks hclk]
set_false_path -hold -from $read_data -to [get_clocks hclk]

# -----------------------------------------------------------------------------
# Crossings, reset and status synchronizers
# -----------------------------------------------------------------------------

# Core reset level into the hclk half of the bridge (core_in_reset)
set core_reset      [get_cells u_clock_reset.u_core_reset_sync.stage2*]
set core_reset_sync [get_cells u_ahb_slave.u_core_reset_sync.stage1*]
set_max_delay 12.207 -ignore_clock_latency -from $core_reset -to $core_reset_sync
set_false_path -hold -from $core_reset -to $core_reset_sync

# -----------------------------------------------------------------------------
# Scan lockup latches
# -----------------------------------------------------------------------------

# A lockup latch launches into a register of the next clock tree. In func the
# scan data is ignored, but the path is still a crossing between two
# functional clocks and is bounded like the others. The latches exist only
# after the chains are stitched at placement.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_delay 12.207 -ignore_clock_latency -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}
