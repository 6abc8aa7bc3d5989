.. ============================================================================
.. r16_derivative_floorplan.rst : noia_rake8 synthesis, candidates, placement
.. ============================================================================

############################################################################
R16  Derivative noia_rake8: first synthesis, floorplan candidates, placement
############################################################################

1  Runs
=======

The derivative noia_rake8 (four fingers per bank, eight SRAMs, the merged-path
retirement in its RTL) was built by ``make rake8-TARGET`` in its own build
folders at 4 threads, from commit b96903b on. Each candidate ran the flow from
synthesis to the tree stage on the same netlist and the same settings, with the
floorplan check, the grid stage's supply check, the global route of the saved
placement (the first global route) and placed timing at ss_100C_1v60 with
ideal clocks, 5 % derates and 0.366 ns of uncertainty. The tree stage was
judged by its own clock report and by flow/checks/clock_budget.tcl on the
tree stage's layout with estimated wires (the latest clk_core pin, stage by
stage). Pictures are doc/images/rake8_congestion_b.png and
rake8_congestion_c.png (``flow/congestion_image.py`` on the first global
route, SRAMs in blue, horizontal overflow red, vertical orange).

2  Synthesis
============

Release 1.2's synthesis script at ss gave the counts below.

===============================================  ========  ==================
Netlist                                          Cells     Cell area (um2)
===============================================  ========  ==================
Four per bank, no retirement (R01)               52,276    --
Four per bank with the retirement                55,265    559,819
Same, synthesis derate 1.15 (section 5)          57,126    567,054
===============================================  ========  ==================

The estimate of about 55,000 holds and the ceiling of 110,000 is far off, so
the specification's estimate stands. The cell areas exclude the SRAMs.

3  Candidates
=============

Candidate (b) is two rows of four turned SRAMs against the north and south
edges, R90 and R270 in pairs whose port-0 edges face a shared gap, with a west
plaza of 353 um and a band of 264 um between the rows. Candidate (c) is rows of
three landscape SRAMs against the north (R0) and south (MX) edges and a turned
pair (R90, R270) at the west end of the central plaza. With 60 um gaps at the
pair's ends, (c) needs 1,656 um of core height against 1,662 um, and its pair
moves in steps of the 27.2 um strap pitch (section 4), so its rows stand flush
with the core edges. The table gives both on the 55,265-cell netlist with the
same settings (gaps open, combiner and other units placed by their
connections, spare cells in).

========================================  ================  ================
Figure                                    (b) pairs         (c) plaza
========================================  ================  ================
First global route, overflow (tracks)     21,050            41,984
Placed WNS / TNS (ns)                     -3.931 / -26.27   -0.870 / -20.69
Tree stage, clk_core latest at ss (ns)    3.842             4.642
Tree stage, clk_core mean / skew (ns)     3.589 / 0.700     4.038 / 0.972
Grid stage supply check                   pass              pass
========================================  ================  ================

The first placements of both, with a combiner region at the centroid of the
port-0 pins, gave (b) -1.059 ns and 30,281 tracks, (c) -1.674 ns and 41,368
tracks. (c)'s overflow lies in the strips of 61 and 84 um between its pair and
the rows, through which the west column, the pair's gap and the row SRAMs'
buses over the pair all reach the plaza, and on met5 over the pair. Its tree
starts at the clock pin on the west edge behind the pair and needs two trunk
repeaters round it: the latest pin (an allocator register) sits 13 stages and
4.73 ns down. (b)'s latest pin is 12 stages and 3.84 ns down, a combiner
register behind its row gate.

(b) was chosen: half the overflow and a latest clock pin 0.8 ns earlier. Its
placed slack in the table is one finger's pilot accumulator, whose cells had
spread over 1.3 mm; across four runs of (b) that differed in small settings
the worst slack moved from -0.49 to -3.93 ns, and (c)'s two runs gave -0.87
and -5.06 ns. The placement was then made robust (section 5) on (b) alone.
R02's three rows of 3, 3 and 2 stand as recorded there (28 % of the die
overflowed) and were not run again.

4  Supply of the turned SRAMs
=============================

A turned SRAM's met4 supply sides (VGND 1.36 to 3.10 um and VPWR 4.76 to 6.50 um
inside each end) run parallel to the met5 straps. A macro grid with straps of
its own over them gave no shapes (the grid reported it empty and stopped), so
the logic grid's met5 straps stand in pairs instead (VGND, then VPWR 3.4 um
above it, every 27.2 um), and the floorplan places each turned SRAM so that
one pair lies over the supply sides at its bottom end. The macro grid's met4
to met5 connection then puts vias along both overlaps. At the top end the
straps overlap the sides only in part (a via warning for each SRAM there). The
grid stage's connectivity check passes for both nets on both candidates; the
sign-off grid, LVS and IR checks of the chosen layout are in record R17.

5  Placement trials on (b)
==========================

Each trial changed what the previous figures pointed at and ran from the
floorplan through the first global route.

==  ================================================  ============  =========
#   Change                                            WNS (ns)      Overflow
==  ================================================  ============  =========
1   combiner region at the port-0 centroid            -1.059        30,281
2   1, and soft blockages over all gaps               -2.772        28,819
3   no combiner region, gaps open                     -0.494        25,838
4   3 with spare cells (the table of section 3)       -3.931        21,050
5   4, placer not timing-driven                       -3.31 (gp)    --
6   4, synthesis derate 1.15, clock pins north        -0.000        16,691
7   6 with the clock pins on the west edge            -0.408        16,867
8   7, back gaps blocked and AHB slave region         +0.057        32,736
9   7 with the AHB slave region only                  -1.394        51,061
10  9, plaza region for all but the combiner          -0.077        24,572
11  10, pair gaps 80 um and held out of the plaza     +0.530        4,791
==  ================================================  ============  =========

Trial 1's combiner region spanned the band between the rows and blocked its
east-west routes. Trials 2 and 8 show that the gaps cannot be left empty: the
plaza and band then hold too much. Trials 3, 4 and 9 show the free placement's
spread, in which the combiner reached from x 58 to 2,253 um and each finger
over 1.3 mm. Synthesis met the clock by 0.17 ns on its own wire estimate
with ripple adders in the fingers' accumulators; the late derate 10 points
above the layout's (constraints/noia_rake8_synth.sdc) built them faster for
1.3 % of cell area and 1,861 cells. Trial 5's global placement alone read -3.31 ns and 132.9 ns of TNS, so the placer stays timing-driven. In trial 10 the cells in the gaps reached
the plaza over the SRAMs on met5 and along the strip above the north row. Trial
11 kept the gaps to the wrappers and the buses: each pair gap holds two 20 um
wrapper bands and about 115 buses, 2.4 vertical tracks a micron after the
adjustments, and the 80 um gap gives the plaza 434 um. Its overflow lies in the
band west of gap 1 and at that gap's north mouth. Region densities after
repair were at most 56.1 % (the plaza).

Trial 6 put the clock pins at the north end of the back gap between the north
pairs and built the tree from the centre of clk_core's registers, with a trunk
out to it. Its tree stage read the mean 0.7 ns later (4.29 ns after the upper
levels were doubled, against 3.58 ns from the west edge in trial 4), so the
pins went back to the west edge at the band's height (trial 7, tree stage
3.926 ns latest, 3.711 ns mean). In one tree stage run the tree builder
copied the test clock mux, so that the port drove two; the level now holds
the muxes while the tree is built.

6  Paths into the merged-path test and the assignment
======================================================

``make rake8-placed-paths`` on trial 11's placement reads the worst paths into
the allocator (ss, ideal clocks).

=====================================  ==========  ====================================
Endpoints                              Slack (ns)  Worst start
=====================================  ==========  ====================================
u_allocator.monitor_* (measure stage)  +1.335      window monitor's selected delay
u_allocator.merged* (merged test)      +5.565      u_allocator.outside
u_allocator.assign_* (assignment)      +1.958      srch_valid port
u_allocator.picked_*                   +5.440      u_allocator.state
=====================================  ==========  ====================================

Every one has more than 5 % of the period (0.61 ns), so the merged-path test
was not pipelined. The worst placed paths are finger 6's data accumulators
(+0.53 ns) and the engine's pilot difference (+0.59 ns).

7  Not done
===========

The candidates were not routed. Trial 11's tree stage read clk_core at 4.011 ns
latest (mean 3.611 ns, skew 0.893 ns) at ss, 0.5 ns over the limit and 1.0 ns
over the aim of 3.03 ns; its latest pin is an allocator register twelve
stages down, through two clkbuf_1 and clkbuf_2 cells that the tree builder
sized in an upper level. A third arrangement was not tried. Placement results
depend on the thread count; every figure here is at 4 threads.
