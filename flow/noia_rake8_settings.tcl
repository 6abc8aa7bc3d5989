# =============================================================================
# noia_rake8_settings.tcl    Layout settings of the derivative noia_rake8
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Routed standard-cell area at the derivative's RTL freeze, taps included
# (specification, section 12.3): the first full pass routed 0.8667 mm2 on
# the outline of the plan's estimate, 0.76 mm2 (run record R17)
set frozen_routed_area     866700.0

# SRAM pattern: pairs, candidate (b), two rows of four turned SRAMs in pairs;
# plaza, candidate (c), rows of three facing a central plaza and a turned
# pair at its west end; cross, candidate (d), a turned pair in each corner
# and the logic in a cross between them. A candidate's build may name it in
# SRAM_PATTERN.
set sram_pattern           pairs
if {[info exists ::env(SRAM_PATTERN)] && $::env(SRAM_PATTERN) ne ""} {
  set sram_pattern $::env(SRAM_PATTERN)
}
# Side of the clock pins in candidate (b). At the north end of the back gap
# between the north pairs, with the tree built from the core's centre, the
# tree stage read clk_core 0.7 ns later than from the west edge at the
# band's height (run record R16).
set clock_pin_side         left
# Shared gap of a pair: both wrappers, 20 um each, and about 115 buses out
# to the mouth on the vertical layers (2.4 tracks a micron after the
# adjustments). At 120 um the plaza was too narrow to hold the fingers
# without the gaps (run record R16).
set pair_gap               80.0
# Strip along a port-0 edge in a gap open to the placer, for the wrapper;
# the rest of the gap carries the SRAM buses to its mouth.
set wrapper_strip          20.0
# Gaps under soft blockages beyond the wrapper strips: none, back (the gaps
# between pairs, which no port-0 edge faces) or all. Blocking all took the
# cells out of the pair gaps, packed the plaza and the band, and cost 1.7 ns
# of placed slack; blocking the back gaps doubled the overflow in the band
# (run record R16).
set gap_blockage           none
# Soft blockages at the band's west mouth, at the two SRAM corners where the
# plaza meets the band: half their side (um)
set band_mouth_reach       60.0
# Rows east of the east pairs. Against the edge, port 1 of the south-east
# SRAM faced no site, and its tie cells stood 420 um away across it on
# met5, whose via4 over the pins broke the antenna ratio (run record R17).
# Rows of 20 um get taps and hold the ties beside their pins.
set east_strip             20.0
# Rows west of the west pairs in candidate (d), whose west SRAMs turn port 1
# to the west edge
set west_strip             20.0

# Turned SRAMs: their met4 supply sides run across them, VGND 1.36 to 3.10
# um and VPWR 4.76 to 6.50 um inside each end. The logic grid's met5 straps
# stand in pairs at their spacing, VGND first, so that a pair lies over the
# sides at the bottom end of each turned SRAM.
set sram_side_centre       2.23
set met5_pair_spacing      1.80

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set region_script          flow/regions8.tcl
set place_timing_driven    [expr {[info exists ::env(PLACE_TIMING)] ? $::env(PLACE_TIMING) : 1}]
# Spare cells for metal-only changes
set spare_area_fraction    0.01
# Registers of the searcher's report, placed at the east edge
set search_input_pattern   {^u_allocator\.report_(add|antenna|delay|energy|tag)\M}
# Wrapper bands at least this deep: the bands of candidate (c) passed 60 %
# after repair at the block's 12 um
set wrapper_depth_min      20.0
# Their region also takes the buffers of the srch_ pins.
set search_input_fill      0.25
# The AHB slave stands under its pins on the north edge; placed by its
# connections it went 650 um east, and its nets crowded the strip above the
# north row (run record R16).
set ahb_pattern            {^u_ahb_slave\.}

# Tie cells of the SRAM inputs are held on the free sites nearest their
# pins where these lie within this distance (um).
set sram_tie_reach         20.0

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# The kit's minimum hole areas above met2 (um2), which the technology LEF
# leaves out. Without them the router closed two met4 hairpins of one track
# with their own via4 landing, into holes of 0.167 and 0.192 um2 that
# sign-off's DRC failed (rule m4.7).
set route_min_hole_areas   {met3 0.2 met4 0.2 met5 0.14}
