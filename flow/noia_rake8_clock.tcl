# =============================================================================
# noia_rake8_clock.tcl    Clock tree settings of noia_rake8
# =============================================================================

# -----------------------------------------------------------------------------
# Roots and gates
# -----------------------------------------------------------------------------
# The tree builder copied clk_core's test clock mux on this floorplan, so
# the port no longer drove one mux; the mux is held while the tree is built.
set hold_root_muxes         1

# Clock gates copied by region: each copy drives the registers of one
# region, at most this wide and this many
set gate_region_size        250.0
set gate_region_registers   96

# Leaves and gates whose earliest register comes more than the spread
# before the latest get pads, each counted at the delay, at ss
set early_spread            0.50
set early_pad_master        sky130_fd_sc_hd__clkbuf_2
set early_pad_delay         0.20

# Clock buffers in front of a pin that trims a delay. On the corrected
# netlist five dump_early groups' taps landed 0.74 to 1.02 ns early, and the
# block's three buffers left them 0.21 to 0.28 ns early (run record R22);
# the SRAM clocks' trims take two.
set clock_pad_limit         6

# Cells of the upper levels at least this strong
set upper_least_masters    {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
}
