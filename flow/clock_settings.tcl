# =============================================================================
# clock_settings.tcl    Clock tree and timing repair settings
# =============================================================================
# Read by the stages from the clock tree on, so that a change here reruns
# them and leaves synthesis and placement as they are.

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Corners of the layout stages after placement, named by the make file. The
# SRAM has a typical view only, which serves every corner.
set slow_corner            $::env(SLOW_CORNER)
set typical_corner         $::env(TYPICAL_CORNER)
set fast_corner            $::env(FAST_CORNER)

# Each clock gate of the RTL stays one cell, at the strongest size, with a
# subtree of its own from the tree builder (run record R10, section 5).
set clock_gate_master      sky130_fd_sc_hd__sdlclkp_4
set clock_gate_pattern     {sky130_fd_sc_hd__sdlclkp_*}
# The tree is built of clock buffers and clock inverters. A clkinv_16 takes
# 0.07 to 0.20 ns at ss where a clkbuf_16, two inverters in one cell, takes
# 0.21 to 0.43 ns (run record R12, section 7). Cells put in by hand are
# buffers, so that they keep the polarity of the net they hang on, except
# the copies of upper cells, which take their cell's master and input net.
set clock_buffer_pattern   {sky130_fd_sc_hd__clkbuf_*}
set clock_cell_pattern     {sky130_fd_sc_hd__clk[bi]*}
set clock_buffers          {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
                            sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkinv_16
                            sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2
                            sky130_fd_sc_hd__clkinv_1}
set tree_clocks            {clk_core clk_adc hclk}
# Gates with at least this many registers move to their registers' centre
set gate_centre_registers  8
set cts_max_skew           0.30
# Register clock pins are held to 150 ps of slew at the typical corner,
# which is about 0.65 times the slow one. The leaves aim at 9/10 of the sink
# limit, and the upper levels at the same edge: a slower aim there (load
# ratio 1.6) gave the same tree, and a sharper one (0.4) a tree 1.2 ns later.
# A sink limit of 0.26 ns left a routed leaf at 171 ps.
set cts_sink_slew          0.23
set cts_load_ratio         0.6
# The port of these clocks drives its test clock mux directly, with the mux
# placed this far inside the core edge. scan_clk's port drives clk_core's
# mux as well.
set root_bypass_clocks     {clk_core}
set mux_pin_distance       8.0
set root_mux_master        sky130_fd_sc_hd__mux2_8
set scan_clock_port        $scan_clock_pin_name
set scan_branch_master     sky130_fd_sc_hd__clkbuf_8
set scan_root_clock        $root_clock_pin
# Way from the clk_core mux to its tree: a clkbuf_16 drives a stage of
# 400 um on the upper clock layers (about 60 to 80 fF) in about 0.3 ns at ss.
set trunk_clock            $root_clock_pin
set trunk_master           sky130_fd_sc_hd__clkbuf_16
set trunk_stage            400.0
set trunk_rule             clock_trunk
# Clock cells above the leaves get a second one where their edge is slower
# than this at ss
set upper_slew             0.15
# Leaves whose registers lie more than this after the tree's mean at ss are
# fed from an earlier net
set late_margin            0.12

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
# Derivative level
# -----------------------------------------------------------------------------
# A derivative's own settings, on top of the block's
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
# and its clock tree settings, one file or several, which leave the stages
# before the tree as they were built
if {[info exists ::env(CLOCK_SETTINGS)]} {
  foreach file $::env(CLOCK_SETTINGS) {
    source $file
  }
}
