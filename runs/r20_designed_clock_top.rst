.. ============================================================================
.. r20_designed_clock_top.rst : designed clock top level and release 2.1
.. ============================================================================

###################################################################
R20  Derivative noia_rake8: designed clock top level, release 2.1
###################################################################

1  Runs
=======

The designed top level of section 3 was developed on release 2.0's
detailed placement (commit 1a4cf52, whose floorplan and placement HEAD
rebuilds byte-identically) in probe sessions that ran the tree stage's
first steps and the tree builder (trials T1 to T30, about four minutes
each), then in five tree-stage runs of the whole stage (S1 to S5, at 4
threads), of which S4 was routed. The trial code and settings of S4 are
those of commit 93b51dd; at HEAD they are ``flow/clock_top.tcl`` and
``flow/noia_rake8_clock_top.tcl``, built by ``make rake8
RAKE8_BUILD=build/noia_rake8_top RAKE8_CLOCK_SETTINGS="flow/noia_rake8_clock.tcl
flow/noia_rake8_clock_top.tcl"``; that command was not run at HEAD, whose copy
step leaves kept cells on their gate without taking them out of the split
(the only change to the trial's code since S4). Release 2.1 keeps release
2.0's tree and takes the repair stage of section 6 (commit 9c22001 onward).

2  Budget of the top level
==========================

The latency budget was set on paper from the ss_100C_1v60 Liberty and the
layer figures, for the register farthest from the west clock pins (the
band's east end, about 2,300 um) and for the median register, and then
read on trial S4's tree stage (wires estimated) and on its routed layout
(extracted). Figures in ns at ss; the paper column counts each stage at its
expected load.

=======================================  =============  ===============  ===============
Stage (far register of the band)         Paper          S4 tree stage    Note
=======================================  =============  ===============  ===============
Port and test clock mux (mux2_8)         0.35           0.48             nine loads: the spine and eight group feeds
Spine, four clkinv_16 stages of 505 um   0.80           1.19             node buffers and 75 fF of wire a stage
Node buffer (clkbuf_16)                  0.15           0.17
Rib or way, rib node, tap                0.40           0.72 to 1.20     gap regions take a way and a rib
Leaves (clkbuf_16, 16 pins, 80 um)       0.30           0.35 to 0.45     a second level where a tap has 12 leaves
Gate (sdlclkp_4, 20 registers)           0.45           0.20 to 0.45
Register clock pin                       2.45           3.10 to 3.70
=======================================  =============  ===============  ===============

The spine itself comes close to the paper figure per stage once its
branches hang on node buffers (0.24 to 0.30 ns a stage against 0.37 to 0.50
ns with the branches on the spine inverters, trial T9). The budget is lost
below the spine: a gap region's register passes five to seven cells after
its spine node (node buffer, way inverter, rib inverter, rib node, tap,
one or two leaves, gate), and the regions differ by up to two of them, so
the taps are padded towards the later ones. The median register arrives at
3.08 ns at the tree stage against 2.3 ns on paper.

3  Trials
=========

Trials T1 to T30 built the top level and ran the tree builder, and were
judged on the latency at the taps' inputs and the registers at ss (tree
stage estimate). The main steps:

=======  ===================================================  ===============================================
Trial    Top level                                            Result
=======  ===================================================  ===============================================
T1-T4    regions of 600 to 800 registers, a recursive tree    taps 1.7 to 2.8 ns: the mux drove 530 um to the
         of inverters at the parts' centres                   first inverters (0.62 ns), paths ran east and back
T5-T10   a spine along the band, branches on its inverters    spine stages 0.37 to 0.50 ns with three or four
                                                              branch loads each
T11-T15  spine with node buffers, ribs, builder below taps    latest 3.79 ns, mean 3.36 ns: the builder put four
                                                              levels below each tap and a root buffer after it
T16-T24  own leaves below the taps and the gates              mean 2.85 to 3.15 ns; gates of 48 registers
                                                              driving leaves took 0.5 to 0.65 ns
T25-T30  regions of 150 registers, two loads a node buffer    mean 2.58 to 2.70 ns, latest 3.87 to 3.98 ns
=======  ===================================================  ===============================================

The whole tree stage then ran five times. The stage's clock report after
its timing repair, at ss: the earliest and latest register of clk_core
(the groups included), the skew outside the groups, the pads put in front
of taps and early points, and the groups on plan:

=====  ====================================================  ==============  =====  =====  ==========
Run    Change                                                Registers (ns)  Skew   Pads   Groups
=====  ====================================================  ==============  =====  =====  ==========
S1     T30's tree, gates of 48, early pads from the latest   2.07 to 4.37    2.09   1,208  1 of 8
S2     gates of 20 driving registers, far leaves buffered,   1.87 to 4.33    1.32   174    6 of 8
       no early pads
S3     group gates fed from the mux, early pads              2.06 to 4.11    1.72   4,217  2 of 8
S4     group feeds of clkinv_16, gate leaves over 160 um,    1.99 to 4.00    1.64   739    7 of 8
       pads from 98 % of the registers, no late-leaf taps
S5     S4's top level, the tree builder below the taps and   2.47 to 4.31    1.65   595    8 of 8
       gates of 48 registers
=====  ====================================================  ==============  =====  =====  ==========

In S4, 0.5 % to 99.5 % of the registers lie within 2.93 to 3.71 ns. The late
end is the SRAM wrappers in the pair gaps (g_deskew[0] to [3], up to 3.67
ns), which hang on ribs, and one register of a finger's command gate; the
early end is registers whose leaf or gate also drives later ones, so a pad
in front of it would make the point's latest later. The pads in front of
early points lifted the whole tree when counted from the latest register
(S1 and S3), which is why S4 counts them from 98 % of the registers. S5
gave the regions back to the tree builder, which balances within each tap
(every group on plan), but its four levels below each tap made every
register later, so its spread stayed and its latest register was 0.3 ns
later than S4's. S5 ran in a checkout with its code change and settings
uncommitted and was not routed.

4  Trial S4 routed
==================

S4 was routed with the derivative's route stage (no late-leaf taps). Its
route stage's reports, at ss on the stage's extraction and before the
repair stage, against release 2.0's released figures (record R19, clock
target check and sign-off), so the slacks of the two columns are not alike:

=========================================  ===============  ===============
Figure                                     Release 2.0      S4 routed
=========================================  ===============  ===============
clk_core latest register                   4.687 ns         4.245 ns
clk_core mean / earliest                   --               3.250 / 1.976 ns
clk_core skew outside the groups           0.767 ns         1.817 ns
dump_early groups on plan at ss            8 of 8           4 of 8
clk_adc / hclk latest                      --               2.58 / 1.41 ns
Setup WNS at ss / hold WNS at ff           +0.015 / +0.122  +0.336 / +0.135 ns
Hold buffers                               1.39 %           1.01 %
Routed utilization                         48.6 %           48.3 %
=========================================  ===============  ===============

The tree stage's estimate read S4's latest register 0.25 ns early (4.00
against 4.245 ns) and its mean 0.14 ns early (3.11 against 3.25 ns). Only
S4 was routed, so the error rests on one layout, not the two that the
judgement asks for; S1 to S3 and S5 were judged at the tree stage alone.

The designed top level took 0.44 ns off the latest register but left a
spread of 1.8 ns, and the groups, which are placed against the mean, fell
off plan as the routed mean moved 0.15 ns later than the tree stage's. It
misses the insertion limit by 0.75 ns and the skew limit by 1.2 ns, so it
is recorded as the fourth attempt at the insertion limit and is not
released. The part that limits it is the depth below the spine (section
2) and the spread between regions of unlike depth, which pads close only
towards the late end.

The trial went on to the repair stage, whose slow-leaf step found 170 leaf
nets over the tree's 0.23 ns sink slew at ss on the extraction, nearly all
of them gate copies driving 14 to 20 registers directly, and stopped on a
copy kept by hand (ODB-0370 at u_register_file.u_config_clock_gate's copy
22). The trial was not taken further, so sign-off's power was not measured
on it; gates of 20 registers without a leaf below them are too weak once
routed, which takes back part of the stage that they saved.

5  Clock power by component
==========================

``make rake8-clock-power`` now splits sign-off's clock network figure into
components: each clock cell is charged with its internal power, its leakage
and the switching of the net that it drives, and a leaf net's switching is
split between its wire and its register clock pins by capacitance. On
release 2.0's record run (workload, tt) the components add up to sign-off's
23.27 mW exactly. Release 1.3.1 has no sign-off power output in the
project's builds, so its column is an estimate: the same walk on its final
layout (every one of its 1,239 clock cells attributed), priced at
noia_rake8's power per cell and per pF of each component (12.07 mW against
its signed-off 11.89 mW), and scaled by the registers (10,852 against
8,660).

=========================================  ==========  ===============  ===============
Component                                  Release 2.0 Release 1.3.1    Over the scaled
                                           (mW)        scaled (est.)    estimate
=========================================  ==========  ===============  ===============
Tree builder's upper levels (ungated)      5.81        2.50             +3.30
Region copies of the clock gates           1.78        0                +1.78
Doubled upper cells                        2.73        1.18             +1.55
Late-leaf taps and their repeaters         1.33        0.39             +0.94
Tree builder's cells below the gates       5.25        4.68             +0.58
Register clock pins, leaf wire             4.59        4.90             -0.30
Other components                           1.78        1.48             +0.30
Total                                      23.27       15.13            +8.14
=========================================  ==========  ===============  ===============

Four components hold 7.57 of the 8.14 mW: the ungated upper levels, the
region copies (each a load of the ungated tree, switching at every edge),
the doubled upper cells and the late-leaf taps, all of which release 2.0's
tree stage added for its latency (record R18, section 3). The specification's
allowance of about 16.1 mW counts release 1.3.1's clock network by unit
(12.82 mW) scaled by the registers; on sign-off's own basis the same scaling
gives 14.90 mW. The designed top level would have taken out the builder's
upper levels, the doubled cells and the late-leaf taps, but added 1,391 gate
copies of 20 registers and 739 pads, and it was not taken to a layout on
which sign-off measures power (section 4). Release 2.1 keeps release 2.0's
tree, so its clock power stays where release 2.0's was (section 7).

6  Repair stage: slow nets and setup margin
===========================================

Release 2.0 left 9 pins over the 0.5 ns slew limit on three nets whose
drivers, repeaters, found no free site within 10 um to grow. The repair
stage's slow-net step now puts the driver back at its size and place with
its wires, and in the next pass gives its net a buf_4 for the far loads,
on the free sites that split the way from the driver to their centre most
evenly; a repeater that grows may move up to 40 um where its nets' boxes
grow by no more than 10 um. The cells that stay sized and the new buffers
are legalized once more round the cells put back, and each pass routes
until the router reports no violations. Where setup fails after the
passes, the stage's setup repair runs once more.

On release 2.0's routed layout, which release 2.1 keeps up to the repair
stage (the same tree and routes):

=============================================  ===============  ===============
Figure                                         Release 2.0      Release 2.1
=============================================  ===============  ===============
Sign-off slew pins over 0.5 ns at ss           9 (0.726 ns)     0 (0.377 ns)
Repair stage's setup WNS at ss                 -0.044 ns        +0.051 ns
Sign-off setup at ss / hold at ff              +0.015 / +0.122  +0.105 / +0.123 ns
Cells added by the slow-net step               --               32 (17 buffers)
=============================================  ===============  ===============

The extraction written and read back is one procedure of the stages, and
the routed repair stages share their detour test and their pass loop. The
released block and its ECO rebuild byte-identically with them (section 8).

7  Release 2.1 sign-off
=======================

Release 2.1 is commit 55c5b58. A fresh clone of it ran ``make rake8
THREADS=4`` from an empty build folder: floorplan, detailed placement, tree
stage and routed DEFs equal release 2.0's byte for byte (9733f18a,
fc3fc0c9, edb3c4c2, 27b76d12), and the repair stage and final layout give
the final DEF that was signed off (570c931abeade975). The main checkout,
with the locked limits beside it, held that layout: its build folder took
the stage outputs of the repair stage's own trial build (the same inputs,
the same final DEF), with the stage stamps brought to HEAD's inputs, and
wrote the timing views and GDS there. It ran ``make rake8-signoff
SIGNOFF_ARGS=--record THREADS=6``; its last line::

    SIGNOFF OPEN noia_rake8 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

Every other item passes: lock (3 of 3), electrical (19 of 19), slack (42 of
42, setup +0.105 ns at ss, hold +0.123 ns at ff), clocks (16 of 16), DRC,
antenna, LVS, IR, routing, power's own checks, gatesim, equiv, rtl,
coverage, mutants and faults (18 of 18). The two goals stay open under
their pending rows::

    fail clock_power_share: 0.23304 (at most 0.18)
    fail power_mw: 99.852 (at most 90.6)

``signoff run signoff/noia_rake8.toml --release`` against those rows gave::

    SIGNOFF FAIL noia_rake8 (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels

The record item now compares the run's figures with ``runs/signoff.csv``
and passes; the goals fail because a release run counts open items as
failed.

The project's checks on the same layout (make rake8-signoff): the clock
target check fails on clk_core's insertion (4.675 ns at ss), scan_clk's
(5.207 ns in shift) and the skew outside the groups (0.754 ns), with every
dump_early group on plan (-0.860 to -1.117 ns at ss), SRAM capture at most
0.134 ns after clk0, hold buffers 1.39 % and utilization 48.6 %; the routed
floorplan check passes 9 of 9, the views 13 of 13, the scan shift on the
final netlist passes through the eight chains (its cut chain fails as it
must), the four-state reset runs pass three times, and the spare listing
lists 808 of 808 cells, none moved. The clock power report of the record
run gives release 2.0's components of section 5 unchanged (23.27 of 23.27
mW).

8  Rebuilds
===========

A fresh clone of commit 55c5b58 ran ``make final THREADS=4`` and ``make eco
THREADS=4``. The block's synthesized and final netlists and its final DEF
(b1edec29ef4a6d67) and the ECO's 9_eco_fix.def, final DEF
(4a17b2ea1e9520df) and final netlist equal release 1.2's and release
1.3.1's, and the block's tree stage DEF (7625bb91) was checked on its own
beside them. CI (``.ci/run``, empty HOME) passed 16 of 16 on a fresh clone of
55c5b58.
