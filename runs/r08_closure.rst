.. ============================================================================
.. r08_closure.rst : outline, clock tree, groups, routing and ECO
.. ============================================================================

##############################################################
R08  Closure: outline, clock tree, groups, routing and ECO
##############################################################

1  Runs
=======

The runs of this record are trial layouts built with the flow from the
working tree between commits 8c00664 and the commit that carries this
record, at 6 or 8 threads, each in a build folder of its own. Clock-tree
ideas were judged at the tree stage on placement estimates at
ss_100C_1v60, with a scratch script that stops after the tree; layouts that
looked closed were routed, extracted and measured with the clock target
check. The layout of the whole sign-off run is that of record R09, rebuilt
from the committed flow.

2  Outline and utilization
==========================

The floorplan now takes the frozen outline of the specification, section
6.1: the routed cell area at RTL freeze (0.654 mm2, taps included) at 48%,
plus the SRAM footprints, at 1.4:1. The floorplan check holds the routed
database to 48 +- 1 points. On the R07 layout it fails, as it must::

    utilization    FAIL  50.2 % routed (target 48 +- 1), sign-off figure with macros 78.5 %

The table compares the outlines.

=========================  =====================  =====================
Quantity                   R07                    R08
=========================  =====================  =====================
Core                       2,048.8 x 1,466.1 um   2,073.2 x 1,482.4 um
Die area                   3.06 mm2               3.155 mm2 (goal 3.12
                                                  to 3.17)
Channel S / channel N      101.0 / 87.2 um        114.8 / 94.1 um
Plaza width                622.4 um               646.8 um
=========================  =====================  =====================

The routed area grew from 0.553 mm2 at placement to 0.671..0.681 mm2 in the
routed trials, a factor of 1.23 that the placed-stage check now uses in
place of 1.12. Two sources of the growth were found and cut. The gate copies
(section 3) add about 14,000 um2, and the tree builder roots the subtree of
every gate copy in a clkbuf_16 (626 of them), which the tree stage now sizes
down to clkbuf_4 where the edge at the subtree's leaves stays within 0.20 ns
at ss (all 626 did). The repairs sized those roots up again until they were
kept from it. The routed trial then read 49.0% (0.669 mm2), inside the
48 +- 1 band by a few hundred square microns.

3  Clock insertion delay
========================

3.1  Breakdown of the R07 tree
------------------------------

The latest clk_core sink of R07 (a capture register of finger 4's SRAM) was
reached in 4.08 ns at ss on the extracted layout. Each stage of its rising
clock path is listed below.

==================================  ============  ===========  ==========
Stage                               Load (pF)     Cell (ns)    Wire (ns)
==================================  ============  ===========  ==========
Port to root buffer                 0.009         --           0.063
Root buffer, long wire to the mux   0.159         0.362        0.019
Test clock mux (mux2_8)             0.018         0.355        0.000
Tree level 0 (clkbuf_16)            0.215         0.421        0.010
Tree level 2 (clkbuf_16)            0.300         0.599        0.025
Tree level 3 (clkbuf_2, one load)   0.009         0.353        0.000
Tree level 4 (clkbuf_16)            0.184         0.396        0.011
Tree level 6 (clkbuf_16)            0.045         0.337        0.001
Leaf buffer (clkbuf_16)             0.052         0.263        0.002
Capture gate (sdlclkp_1)            0.010         0.310        0.000
Gate subtree root (clkbuf_16)       0.060         0.301        0.001
Gate subtree leaf (clkbuf_8)        0.024         0.254        0.001
Total                                             3.951        0.133
==================================  ============  ===========  ==========

Eleven cells lie between the port and the register, and each costs 0.25 to
0.60 ns at the slow corner. The mux and its root buffer take 0.74 ns before
the tree starts, the upper tree levels drive 0.2 to 0.3 pF of wire each, one
level is a balancing buffer with a single load, and every gate copy has a
two-level subtree of its own.

3.2  Attempts
-------------

Three structures were tried, each judged at the tree stage and the best
routed. The figures are clk_core's register latencies at ss on placement
estimates, on the same placement unless noted.

==========================================================  ==============  ==========
Attempt                                                     Latency (ns)    Result
==========================================================  ==============  ==========
R07 flow on the new outline (gate copies of 24)             3.32 to 3.50    reference
Load ratio 0.4 / 0.6 / 1.0 (1.6 before)                     4.48 / 3.28 /   0.6 kept
                                                            3.32
Builder clustering 32 sinks in 80 um; 400 um between        3.76 to 4.87    dropped
buffers; inverters in the list; builder's own cell list
Own trunk of 16 or 32 taps by k-means, builder below them   2.72 to 4.34    dropped
(clock nets listed), skew 1.1 to 1.4 ns
Compact gate copies (12 registers in 120 um) and the port   3.03 to 3.26    kept
driving the mux directly, with the mux beside the pin
Same, on the placement with the combiner filled to 35%      3.68 to 3.93    see 3.3
==========================================================  ==============  ==========

The tree builder's result moves by up to 0.8 ns with small changes of its
input (a placement with a different combiner density, gate copies of 16
instead of 12), so each structure was also checked on a second placement.
The kept structure removes the root buffer and its 0.16 pF wire, which the
port's driver cannot take, by placing the test clock mux 8 um from the
clk_core pin, held at mux2_8 (the repairs had sized it down to mux2_4, which
then drove 0.24 pF in 0.96 ns). The gate copies are split by span as well as
by count, so that each drives a compact cluster.

3.3  Result
-----------

Routed and extracted, the kept structure reached the latest clk_core pin in
3.369 ns at ss while the groups were tapped below the mux's net (and missed
their plan at -0.34 to -0.46 ns), and in 3.490 ns with the groups on plan
(section 4), against the 3.5 ns pass line and the 3.2 ns aim. The figure of
the signed layout is that of record R09. The margin to the pass line is a
few tens of picoseconds, and the builder's sensitivity to its input means
that a change of placement can cost several tenths of a nanosecond.

4  Scheduled groups
===================

With the mux at the pin, no tree net behind it is early enough for a group
taken from a tree net near its gate. A tap on the mux's own net stands at
the far end of that wire, beside the tree's first buffer, so that the mux's
wire is not lengthened; a branch buffer of its own there left the groups
0.24 ns late, and placed at the centre of the gates it made the whole tree
0.28 ns later. Tap sizes below clkbuf_4 are no longer used: a clkbuf_1 tap
estimated on plan landed 0.2 ns late once routed, and pads in front of the
tap trim the offset instead.

5  Electrical
=============

The retap buffers now take the strongest size that keeps the gate's clock
pin within 0.30 ns at ss, or the fastest where none does (0.31 and 0.35 ns),
against the 0.5 ns limit. The remaining slew misses after routing were on
data pins (six pins up to 0.614 ns at ss, repair buffers on long nets). The
new ECO stage (flow/eco.tcl, make eco) repairs them on extracted parasitics
of the routed database, routes the new repeaters and extracts again, aiming
at 0.45 ns. Two pins stayed at 0.519 to 0.526 ns in sign-off: an inv_1 pair
from timing repair on a 170 um net that channel N had sent down to met1,
where the router's extraction found no wire at all, so its repair never saw
them, even with a 0.35 ns aim (which only cost setup slack and area). The
ECO stage now sizes each inv_1 that drives more than 120 um of routed wire
up to inv_2, of the same footprint, and routes its nets again (10 cells, 18
nets); sign-off's electrical check then passed 19 of 19.

6  Global routing
=================

.. image:: ../doc/images/congestion_r08.png
   :width: 520

The first global route of the new outline overflows the adjusted capacity
by 444 to 545 tracks (405 to 451 after the repairs), and detailed routing
ends clean. The picture (flow/congestion_image.py on the router's congestion
report of the R08 trial layout, vertical overflow in orange, horizontal in
red) shows the overflow at the east edge of the plaza beside the middle SRAM
row, inside the combiner's region, and a small patch at the west mouth of
channel S. Of 444 tracks, 351 are on met2, one of the two vertical layers.

The combiner's region is a tall column between the channel mouths. The
placer spreads every region to one target density, so a lower fill setting
only gave the region a larger box: the valid bitmap and its 128-way read
muxes packed at the target in the north half of the column (local density
0.71 there, 30% of its 20 um bins under 15%). Long north-south nets must pass
there, west of the middle row: the symbol engine's write data to the
wrappers of fingers 0 and 1 in channel N, the search data to the allocator,
and read addresses to the wrappers in channel S. Padding the combiner's
cells in the ratio of the target to a 35% fill spread them over the whole
box (local density 0.51) and cut the first global route to 294 tracks on
this placement and to 296 and 472 on two other placer seeds. On that
placement, however, the tree builder put clk_core's latest pin at 3.86 ns on
estimates, where the kept placement gives 3.42, so the padding was not
adopted: insertion delay is a target of the specification and the overflow
is not a sign-off figure. The layer adjustments were left as they are, since
nothing showed that they misstate the real capacity. The overflow stays
open, with its cause and a tested fix, in signoff/pending.

7  Hold at ff_n40C_1v95
=======================

Hold was met in both modes at ff in every routed trial (+0.116 to +0.136 ns),
with 606 to 1,212 hold buffers, 0.5 to 1.2% of the cell area. With the groups
on plan (section 4), the paths out of them carry most of the hold buffers: on
the trial layout with 888 hold buffers (0.74% of the cell area), the paths
out of the groups of fingers 0 to 5 carry 70, 81, 69, 68, 78 and 72
(flow/checks/hold_by_group.py on the final netlist), against 8 to 15 each
while the groups were off plan.

8  Surviving mutant
===================

The mutant that survived record R06 removes the cancel term of a finger's
code-loop step (``apply_step``), so that a pending skip or repeat is applied
in the cycle of an assign or retire command. An assign cannot show it, since
the assign's own delay wins over the step. A retire can: the finger's
tracked delay in FINGER_STATUS then moves by one. The registers run now
opens with ten retire trials, one cycle apart around the end of a symbol
with a code-loop request pending, and requires exactly two offsets that both
step the delay and discard the symbol, as the specification's edge table
gives. On the mutated RTL three offsets do (``AAABBBCCCC``) and the run
fails; sign-off's mutants check then caught 30 of 30 and 20 of 20. The RTL is
unchanged.

9  Not done or not checked
==========================

The trials of section 3 were judged on placement estimates; only the kept
structure was routed and extracted. The builder's sensitivity to its input is
described, not cured. The padded placement of section 6 was routed globally
and through the clock tree only, not to sign-off. The global-route overflow
is not closed.
