# =============================================================================
# shift.sdc    Scan shift mode constraints of noia_rake
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name scan_clk -period 50.000 [get_ports scan_clk]

set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test mode: the clock muxes pass scan_clk to every register and every
# internal reset is held released.
set_case_analysis 1 [get_ports test_mode]

# Shift: every register takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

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

# Held to 0.5 ns in place of the view's 0.04 ns, as in func.
set_max_transition 0.5 [current_design]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# Scan chains, south
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$scan_clock -max 20.0 $scan_inputs
set_input_delay  {*}$scan_clock -min 0.0  $scan_inputs
set_output_delay {*}$scan_clock -max 20.0 $scan_outputs
set_output_delay {*}$scan_clock -min 0.0  $scan_outputs

# Functional ports are held by the tester during shift. They get the scan
# budget too, so that no path into a register is left untimed.
set held_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                            ahb_hwdata[*] ahb_hready srch_valid srch_data[*] sym_ready adc_sample[*]}]
set held_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] srch_ready srch_epoch
                             sym_valid sym_data[*]}]
set_input_delay  {*}$scan_clock -max 20.0 $held_inputs
set_input_delay  {*}$scan_clock -min 0.0  $held_inputs
set_output_delay {*}$scan_clock -max 20.0 $held_outputs
set_output_delay {*}$scan_clock -min 0.0  $held_outputs

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

# test_mode holds every reset synchronizer released, but the rst_adc_n level
# still reaches its data synchronizer. It stays an asynchronous input with
# the same datapath-only bound and no hold check as in func.
set asynchronous_inputs [get_ports rst_adc_n]
set_max_delay 12.207 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
