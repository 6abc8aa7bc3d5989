.. ============================================================================
.. r03_six_sram_floorplan.rst : floorplan and placement of six SRAMs
.. ============================================================================

#############################################
R03  Floorplan and placement of six SRAMs
#############################################

1  Runs
=======

About twenty runs of the flow through detailed placement and a trial global
route were made at FINGERS_PER_BANK = 3, first on the RTL of commit b18583e
with the default set to 3, then on commit 16fea82. Timing is at ss_100C_1v60
with ideal clocks, the 5% derates (10% on the SRAMs) and 0.366 ns setup
uncertainty. Overflow is counted on the layers' own tracks with the global
route layer adjustments of the later routing stage (met1 0.45, met2 0.35,
met3 to met5 0.10). All runs used a local copy of the functional constraints
with input delays on rst_adc_n and scan_in, because the flow's own check
then flagged the first stage of the rst_adc_n synchronizer as unconstrained
(the check was later changed to accept inputs bounded by a maximum delay).

2  Results
==========

The runs that decided the floorplan are listed below.

==========  ==========  ==========  ===============  =========================================================
Run         WNS (ns)    TNS (ns)    Overflow         Change and reason
==========  ==========  ==========  ===============  =========================================================
r1          -0.95       -52.5       24% of die       three rows of two in the east, register block under a
                                                     widened AHB gap in channel N, as the plan has it
r1b         -0.17       -0.25       0 (default)      register file beside the fingers, out of channel N
r3          -0.26       -0.57       4,199 tracks     AHB pins over the plaza, no widened gap
r4          +0.11       0.00        1,151 tracks     one plaza region for fingers, engine, allocator and
                                                     registers; combiner column between the channel mouths
r5          -0.01       -0.01       2,692 tracks     as r4 with the widened AHB gap: rejected
B           -0.89       -7.70       2,530 tracks     east strip holding the combiner: plaza over 60%, rejected
r14         +0.37       0.00        22,978 tracks    combiner datapath in channel S: rejected
r17         +0.273      0.00        871 tracks       searcher pins beside the symbol pins at channel S
==========  ==========  ==========  ===============  =========================================================

Run r17 became the committed floorplan (commit 7a563e8), with these figures:

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
Cells after synthesis                  42,915
Core                                   2053.44 x 1468.80 um (1.398:1)
Die                                    2073.68 x 1493.28 um
Utilization, plan's definition         42.6% placed, 47.7% expected routed
Sign-off's utilisation_pct             75.1%
Plaza density (three parts)            57.2%, 55.4%, 57.6%
Channel densities                      21.9%, 20.1%
Worst setup slack                      +0.273 ns (finger derotator adder)
Overflow                               871 tracks, 0.1% of the die over
                                       100%, worst gcell 111%
=====================================  ====================================

3  Diagnosis
============

With the register block in channel N under a widened AHB gap, some 300 of
its nets to the fingers crossed the mouth of an 87 um channel (502 nets
against about 380 tracks at x = 620 um). Beside the fingers, the same
placement routed without overflow at the router's default capacity. The AHB
slave under the gap still sent about 80 handshake nets through channel N,
so the AHB pins moved to the north edge over the plaza, next to the register
file; the plan's aim of a short path from the AHB pins to the registers is
kept. Separate regions for the engine or the valid bitmap walled off
north-south routes and multiplied the overflow, so the fingers, engine,
allocator and registers share one plaza region and the combiner has its own
column between the two channel mouths, since it reads all six SRAMs. The
searcher pins moved beside the symbol pins at channel S, which carries the
buses of four SRAMs and got the larger share of the height.

The outline is now derived from the cell area measured after scan
replacement, with the measured placement growth (1.07) and an estimated
routing growth (1.12).

4  Not checked
==============

The clock tree, hold and detailed routing were not run here. The floorplan
check's macro rule still expected the middle row in the east half of the
core, which a row of two macros cannot meet; it was generalised afterwards.
Overflow moved by a few hundred tracks between placements that differed only
in pin positions or repair order.
