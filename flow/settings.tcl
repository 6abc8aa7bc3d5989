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
# section 6.1). The outline is sized from it, not from the netlist.
set frozen_routed_area     654000.0

# Cell area at placement over the area with scan flops, for port buffers,
# repair to the slew limit and the scan enable tree, measured on the placed
# design. The routed database holds 23% more (gate copies, clock tree, timing
# repair and hold buffers: 0.553 to 0.681 mm2 in run R08). The floorplan
# prints the routed area they give beside the frozen one, and the floorplan
# check expects it from a placed design.
set placement_growth       1.07
set routed_growth          1.23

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
# groups, channel N the buses of two SRAMs.
set channel_s_share        0.55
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
set west_pins              {clk_adc rst_adc_n adc_sample*}
set north_pins             {hclk hresetn ahb_*}
# The AHB pins lie over the north-east part of the plaza, where the register
# file meets the allocator.
set north_pin_span         300.0
set east_pins              {srch_* sym_*}
set south_pins             {clk_core rst_core_n scan_clk test_mode scan_en scan_in* scan_out*}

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
set place_density          0.55
set region_fill_limit      0.60
# The combiner holds the valid bitmap, whose flip-flops and 128-way read
# muxes are dense in wires, so it takes a lower fill.
set combiner_fill          0.45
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

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Corners of the layout stages after placement, named by the make file. The
# SRAM has a typical view only, which serves every corner.
set slow_corner            $::env(SLOW_CORNER)
set typical_corner         $::env(TYPICAL_CORNER)
set fast_corner            $::env(FAST_CORNER)

# Clock gates with more registers than the fanout, or spread over more than
# the span (half-perimeter in um), are copied among their registers, and
# every gate takes the strongest size, before the tree is built. With one gate for each finger the tree reached 3.9 ns at the slow
# corner, because every gate drove a subtree of three levels.
set gate_fanout            12
set gate_span              120.0
set clock_gate_master      sky130_fd_sc_hd__sdlclkp_4
set clock_gate_pattern     {sky130_fd_sc_hd__sdlclkp_*}
set clock_buffer_pattern   {sky130_fd_sc_hd__clkbuf_*}
set clock_buffers          {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
                            sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set tree_clocks            {clk_core clk_adc hclk}
set cts_max_skew           0.30
# Register clock pins are held to 150 ps of slew at the typical corner,
# which is about 0.65 times the slow one. The leaves aim at 9/10 of the sink
# limit, and the upper levels at the same edge: a slower aim there (load
# ratio 1.6) gave the same tree, and a sharper one (0.4) a tree 1.2 ns later.
# A sink limit of 0.26 ns left a routed leaf at 171 ps.
set cts_sink_slew          0.23
set cts_load_ratio         0.6
# The port of these clocks drives its test clock mux directly, with the mux
# placed this far inside the core edge.
set root_bypass_clocks     {clk_core}
set mux_pin_distance       8.0
set root_mux_master        sky130_fd_sc_hd__mux2_8
# The subtree root under a gate copy takes the smallest of these sizes that
# keeps its loads' edge within this slew at the slow corner.
set gate_root_sizes        {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set gate_root_slew         0.20

set insertion_limit        3.5
set clock_slew_limit       0.150
set latency_margin         0.3
set skew_limit             0.6

# SRAM clock and its capture registers
set sram_clock_pin         clk0
set sram_data_pins         dout0*
set capture_limit          0.3
set capture_aim            0.10
# At most this many clock buffers in front of a pin trim a delay, and more
# in front of the scan clock pin of a test clock mux, whose tree can be
# 2 ns shorter than clk_core's
set clock_pad_limit        3
set shift_pad_limit        10
set scan_clock_pin         A1
set clock_delay_cells      {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
                            sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Scheduled group dump_early, one group for each finger. The offset is from
# the mean latency of the other registers of clk_core at the slow corner.
set group_name             dump_early
set group_clock            clk_core
set group_pattern          {^g_finger\[(\d+)\]\.u_finger\.pilot_dump_[iq]\M}
set group_offset           -1.00
set group_tolerance        0.15
set group_aim_tolerance    0.05
# A gate's clock pin is fed from an earlier net of the tree through a tap
# buffer. Each micron from that net to the gate counts as this much delay,
# and a nearer net is preferred by the last value for every micron. The wire
# delay is taken high, so that a group lands early and clock buffers in
# front of the tap trim it, because a group that lands late can only be
# tapped again.
set tap_cell               sky130_fd_sc_hd__clkbuf_8
set tap_cell_delay         0.35
set tap_wire_delay         0.0006
set tap_distance_cost      0.0003
# A tap drives the gate's clock pin over a long wire, so its size is chosen
# among the stronger ones that keep that edge within this slew at the slow
# corner, and clock buffers in front of it trim the rest. A clkbuf_1 tap
# estimated on plan landed 0.2 ns late once routed.
set tap_slew_limit         0.30
set tap_sizes              {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Timing repair after the tree. The hold margin covers the difference
# between estimated and extracted wires at the fast corner.
set setup_margin           0.0
set hold_margin            0.15
set hold_area_limit        0.08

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
