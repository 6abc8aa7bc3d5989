# =============================================================================
# settings.tcl    Layout settings, by stage
# =============================================================================

set build_dir   $::env(BUILD_DIR)
set report_dir  $::env(REPORT_DIR)
set sram_master $::env(SRAM_MASTER)
file mkdir $report_dir

# -----------------------------------------------------------------------------
# All stages
# -----------------------------------------------------------------------------
set signal_layers          met1-met5
set clock_layers           met3-met5
set cell_derate            0.05
# The SRAM has a typical view only, so its own delays get a wider derate.
set sram_derate            0.10

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set site_name              unithd
set target_utilization     0.48
set core_aspect            1.4
set core_margin            10.0
# Routed standard-cell area at RTL freeze, taps included (specification,
# section 6.1). The outline is sized from it, not from the netlist. Release
# 1.1 routed 0.638 mm2, whose 48% outline lies just under the die-area goal,
# so the outline is held at the goal's lower end.
set frozen_routed_area     640000.0

# Cell area at placement over the area with scan flops, for port buffers,
# repair to the slew limit and the scan enable tree, measured on the placed
# design. The routed database holds 17% more (clock tree, timing repair and
# hold buffers: 0.547 to 0.638 mm2 in the first layout of release 1.1). The
# floorplan prints the routed area they give beside the frozen one, and the
# floorplan check expects it from a placed design.
set placement_growth       1.07
set routed_growth          1.17

set tap_master             sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance           14.0

# SRAM rows
set edge_strip             10.0
set macro_gap              60.0
set east_strip             0.0
set macro_halo             5.0
set gap_mouth_depth        60.0
set channel_min            70.0
set plaza_min              300.0
# Channel S carries the buses of four SRAMs and the wires of both east pin
# groups, 275 nets across its west mouth on release 1.1's layout, and
# channel N 124. The global router offers 2.18 horizontal tracks a micron
# there, so channel S needs 126 um, 128.6 um on the row grid, which leaves
# channel N 73.4 um at about 77 % (run record R12, section 8).
set channel_s_share        0.63
# Columns of SRAMs routed cleanly with each top edge 0.8 um above a multiple
# of 6.9 um, and overflowed at 2.5 and 3.6 um.
set macro_row_pitch        6.9
set macro_row_offset       0.8

# SRAM index in its instance path, and the finger count of each bank
set sram_index_pattern     {\[(\d+)\]}
set fingers_per_bank       $::env(FINGERS_PER_BANK)

# Pins
set pin_layer_horizontal   met3
set pin_layer_vertical     met2
set west_pins              {clk_adc rst_adc_n adc_sample* clk_core scan_clk}
set north_pins             {hclk hresetn ahb_*}
# The AHB pins lie over the north-east part of the plaza, where the register
# file meets the allocator.
set north_pin_span         300.0
set east_pins              {srch_* sym_*}
set south_pins             {rst_core_n test_mode scan_en scan_in* scan_out*}
# clk_core and scan_clk stand side by side on the west edge, this far apart
# (um)
set root_clock_pin         clk_core
set scan_clock_pin_name    scan_clk
set clock_pin_gap          2.72

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set power_net              VPWR
set ground_net             VGND
set rail_width             0.48
set strap_width            1.6
set met4_pitch             27.14
set met4_offset            13.57
set met5_pitch             27.2
set met5_offset            13.6
set sram_grid_halo         2.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Unit regions drawn for the floorplan's SRAM arrangement
set region_script          flow/regions_rows.tcl
set place_density          0.55
set region_fill_limit      0.60
# The combiner holds the valid bitmap, whose flip-flops and 128-way read
# muxes are dense in wires, so it takes a lower fill.
set combiner_fill          0.45
set combiner_pad_fill      0.35
set wrapper_fill           0.40
set wrapper_depth_min      12.0
# Free rows in front of the channel mouths, in x and beyond each channel in y
set mouth_depth            40.0
set mouth_margin           30.0
set tie_master             sky130_fd_sc_hd__conb_1
set join_passes            40
set join_fanout            16
set improve_effort         5
set case_inputs            {test_mode scan_en}
set case_outputs           {scan_out[*]}
set scan_enable_buffers    {scan_en_buffer_*}
set port_buffer            sky130_fd_sc_hd__buf_4

# Units by cell name. The finger pattern captures the finger index.
set unit_finger            {^g_finger\[(\d+)\]\.u_finger\.}
set unit_front             {^(u_sample_fifo|u_timeline)\.}
set unit_engine            {^u_symbol_engine\.}
set unit_combiner          {^u_combiner\.}
set unit_allocator         {^u_allocator\.}
set unit_registers         {^(u_ahb_slave|u_register_file)\.}

# Spare cells for metal-only changes, as a share of the standard-cell area.
# Each cluster holds these cells and a tie cell. A share of 0 leaves them out.
set spare_area_fraction    0.0
set spare_prefix           spare_
set spare_logic_masters    {sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__buf_2}
set spare_flop_master      sky130_fd_sc_hd__sdfxtp_1

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Capacity held back on each layer for the detailed router. These values
# routed a flat sky130hd block with six SRAMs. The placer does not read them.
set route_adjustments      {met1 0.45 met2 0.35 met3 0.10 met4 0.10 met5 0.10}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set antenna_diode          sky130_fd_sc_hd__diode_2
set antenna_iterations     5
set antenna_ratio_margin   30
set route_top_layer        met5
set route_bottom_layer     met1
# Worst setup slack on global routes below which detailed routing is not
# started, about 1 % of the clk_core period
set route_slack_floor      -0.12
# Percent of the slew limit kept in hand by the last repair before detailed
# routing
set route_slew_margin      20
# Decap cells placed after routing can break spacing to the wires, so the
# rows are filled with plain fill cells alone.
set fill_masters           {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
                            sky130_fd_sc_hd__fill_1}

# -----------------------------------------------------------------------------
# Routed repairs
# -----------------------------------------------------------------------------
set eco_rounds             3
# Slew that the repair aims at, under the constraints' 0.5 ns limit
set eco_slew_aim           0.45
# Smallest drivers that take the next size, of the same footprint, where
# they drive more routed wire than this (um)
set weak_driver_length     120.0
set weak_driver_sizes      {sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__inv_2}

# -----------------------------------------------------------------------------
# Derivative level
# -----------------------------------------------------------------------------
# A derivative's own settings, on top of the block's
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
