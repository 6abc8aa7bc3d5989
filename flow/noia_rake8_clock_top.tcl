# =============================================================================
# noia_rake8_clock_top.tcl    Designed clock top level of noia_rake8
# =============================================================================
# Read after flow/noia_rake8_clock.tcl in a trial build (run record R20):
#   make rake8 RAKE8_BUILD=build/noia_rake8_top \
#     RAKE8_CLOCK_SETTINGS="flow/noia_rake8_clock.tcl flow/noia_rake8_clock_top.tcl"

# -----------------------------------------------------------------------------
# Gate copies
# -----------------------------------------------------------------------------
# Each copy drives the registers of one region, at most this wide and this
# many, directly, so that a copy stands at the level of a leaf. An
# sdlclkp_4 takes 0.5 to 0.65 ns at ss into five leaves 150 um apart,
# against about 0.45 ns into 20 registers.
set gate_region_size        80.0
set gate_region_registers   20

# -----------------------------------------------------------------------------
# Designed top level of clk_core
# -----------------------------------------------------------------------------
# From the test clock mux beside the west pins a spine of clkinv_16 runs
# east along the band, at most 550 um a stage (about 0.3 ns at ss), and ribs
# run from it up and down the plaza and the pair gaps. Each region of about
# 150 registers gets a tap at its centre, fed from the nearest node, and
# leaves of at most 16 clock pins below it. Spine and rib nodes drive their
# loads through clock buffers beside them, at most two loads each, so that
# the branches' load stays off the spine.
set clock_top_clocks        {clk_core}
set clock_top_inverter      sky130_fd_sc_hd__clkinv_16
set clock_top_buffer        sky130_fd_sc_hd__clkbuf_16
set clock_top_node_buffer   sky130_fd_sc_hd__clkbuf_16
set clock_top_stage         550.0
set clock_top_lateral       200.0
set clock_top_fanout        2
set clock_top_node_copies   5
set clock_top_region_size   180.0
set clock_top_region_weight 150
set clock_top_region_least  40
set clock_top_leaf_master   sky130_fd_sc_hd__clkbuf_16
set clock_top_leaf_size     80.0
set clock_top_leaf_pins     16
set clock_top_fanout_leaves 12
set clock_top_leaf_reach    300.0
# Gates of more than 20 registers drive leaves over twice the tap's leaf
# size: at 80 um a group's gate drove twelve leaves for 28 registers and
# took 0.8 ns at ss.
set clock_top_gate_loads    20
set clock_top_gate_leaf_size 160.0

# Taps are padded towards the tap mean at this share of the taps, by at
# most this many clock buffers, to within the tolerance (ns)
set clock_top_balance_share 0.8
set clock_top_pad_limit     4
set clock_top_tolerance     0.10

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
# Leaves and gates whose earliest register comes more than the spread
# before the register at 98 % of the clock's get pads, each counted at the
# delay at ss, as far as the point's own latest register allows. Counted
# from the latest register, 4,043 pads lifted the mean by 0.42 ns.
set early_spread            0.50
set early_reference_share   0.98
set early_pad_master        sky130_fd_sc_hd__clkbuf_2
set early_pad_delay         0.20

# The late-leaf step fed 187 points of the designed tree from earlier nets
# and made its latest register 0.24 ns later with the taps' load on those
# nets, so the taps are balanced instead.
set tree_late_taps          0
