.. ============================================================================
.. r19_derivative_release.rst : noia_rake8 route stage, repairs and release 2.0
.. ============================================================================

################################################################
R19  Derivative noia_rake8: route stage, repairs and release 2.0
################################################################

1  Runs
=======

Every layout of this record is built at 4 threads on the tree stage of
commit 09767d8, which the later commits leave as it was (record R18,
section 3, trial 6). ``make rake8-cts THREADS=4`` rebuilt it from an empty
build folder on 2026-12-22. Layout A is ``make rake8 THREADS=4`` at commit
ba9ab6b, signed off with ``make rake8-signoff SIGNOFF_ARGS=--record
THREADS=7``. Layout B adds the repair-stage steps of section 4 (commit
1a4cf52). The floorplan candidate of section 5 was taken to the tree stage
in build folders of its own.

2  Route stage without late-leaf taps
=====================================

Record R18, section 5, traced the routed tree's extra 1.0 ns to the route
stage's late-leaf step, which fed 228 leaves from upper nets of the tree on
global routes. The route stage now reads a level's settings of its own
(``ROUTE_SETTINGS``, for noia_rake8 ``flow/noia_rake8_route.tcl``), so that
a change there leaves the tree stage and the stages before it as built, and
noia_rake8 leaves the step out. The block's route stage runs the same
commands as before. A margin of 0.30 ns for the step, tried beside it, made
two taps and took both out again, so it equals leaving the step out.

The figures below are from the stage reports at ss_100C_1v60 (7_route.rpt,
7_route_clocks.rpt and 8_final_clocks.rpt).

=========================================  ===============  ===============
Figure                                     R18 (09767d8)    R19 layout A
=========================================  ===============  ===============
Route-stage taps                           228              none
Global-route setup WNS after repair        --               +0.207 ns
Routed setup WNS / hold WNS at ff          --               +0.052 / +0.125 ns
clk_core latest register, routed           5.421 ns         4.677 ns
clk_core skew outside the groups           1.658 ns         0.756 ns
dump_early groups on plan at ss            6 of 8           8 of 8
Routed utilization                         49.6 %           48.5 %
DRC markers / antenna nets                 0 / 0            0 / 0
=========================================  ===============  ===============

The global route overflows nowhere over the adjusted capacity, and
detailed routing ended clean. The tree stage read clk_core's latest register
at 4.430 ns; the routed layout reads it 0.25 ns later, where R18's tree had
read it 1.0 ns later.

3  Sign-off of layout A
=======================

``make rake8-signoff SIGNOFF_ARGS=--record THREADS=7`` on layout A (commit
ba9ab6b) gave::

    SIGNOFF OPEN noia_rake8 (not signed off): 27 passed; open: clocks, electrical, goals; not applicable: frozen, rebuilt, levels, record

Slack passes in all 42 scenes (setup +0.109 ns at ss, hold +0.123 ns at
ff), and so do DRC, LVS, antenna, routing, grid, IR, power's own checks,
gatesim, equivalence, coverage, mutants and faults. The port skew of
clk_core, which failed in R18 at 0.631 ns, now passes. Three items stay
open under their pending rows:

- clocks: six register clock pins of one leaf net at tt, worst 0.159 ns
  against 0.150 ns, all on clknet_0 of finger 7's region 5 gate copy. The
  net is routed 549 um round a box of 249 um to a register 180 um west of
  its clkbuf_16 (0.27 ns at ss on the flow's extraction).
- electrical: 27 pins over 0.5 ns at ss, all on the scan enable's tree
  (SCE pins of region gate copies and registers, and the buffers between
  them). The worst three nets, 0.58 to 0.80 ns, are routed 2.5 to 3.6 times
  their box (net94500 656 um round 266 um, net94476 628 round 257, net95306
  1,226 round 340); the rest lie at 0.50 to 0.54 ns. Both modes hold
  scan_en constant, so the repair on the routed layout passes over these
  nets, and sign-off still times their slews.
- goals: 99.86 mW on the workload at tt against 90.6 mW, clock-power share
  0.233 against 0.18.

The project's checks of the same run:

======================================  ================  ===============================
Check                                   Limit             Layout A
======================================  ================  ===============================
clk_core latest register at ss          3.5 ns            4.675 ns (missed)
scan_clk latest register, shift, ss     3.5 ns            5.207 ns (missed)
Skew outside the groups, clk_core       0.6 ns            0.755 ns (missed)
dump_early groups at ss                 -1.0 +- 0.15 ns   8 of 8, -0.862 to -1.116 ns
SRAM capture after clk0, ss and ff      0.3 ns            at most 0.134 ns
Hold buffers                            under 8 %         1.39 %
Routed utilization                      48 +- 1 %         48.6 %
Floorplan check, routed                 9 checks          9 passed
Views                                   13 checks         13 passed
Scan shift, final netlist               8 chains          PASS, 1,356 to 1,357 registers
Four-state reset                        no X              XSTATE PASS (its fault fails)
Spare listing                           808 cells         PASS, largest move 0.00 um
======================================  ================  ===============================

Power by unit (``make rake8-power-by-unit`` on that run): clock network
24.37 mW, fingers 13.50 mW, deskew SRAMs 18.25 mW by their views and 32.00
mW taken by sign-off at 4 mW each, repair, port and fill cells 7.46 mW, the
other units 4.25 mW; 99.86 mW in all. Against the lock's derivation the
clock network is 8.3 mW over the 16.1 mW that the registers scale release
1.3.1's to, which is most of the 9.26 mW over the ceiling.

4  Repair stage: slow leaves and slow nets
==========================================

The repair stage on the routed layout reads a level's settings of its own
as well (``REPAIR_SETTINGS``, ``flow/noia_rake8_repair.tcl``); the block's
stage runs the same commands as before. Three attempts were made at the
open classes of layout A, each judged on the flow's extraction at ss with
the open timer, which lists the pins that sign-off lists:

=======  ==================================================  ==================================
Attempt  Change in the repair stage                          Result
=======  ==================================================  ==================================
1        the router's own tree repair towards the sink       round undone by the router (1,349
         slew (0.23 ns), and the repair of the case-port     clock cells changed, skew 1.42
         nets by its own option                              ns); case-port nets unchanged
2        scan_en freed from case analysis in both modes      worst scan-enable pin 1.40 ns,
         for the repair on extraction                        new repeaters on long detours
3        slow leaves and slow nets, below (layout B)         9 pins over 0.5 ns on 3 nets, no
                                                             register clock pin over 0.150 ns
=======  ==================================================  ==================================

Slow leaves. The repair stage writes the extraction at ss and ff, reads it
back (the parasitics that the extraction leaves in the session are not
those that the timer reports at each scene), and finds the register clock
pins over the tree builder's sink slew of 0.23 ns at ss. One leaf net was
over, finger 7's, and its far register went behind a clkbuf_16 halfway to
it. The register clock slew at tt falls from 0.159 to 0.123 ns.

Slow nets. After the repair on extraction, the stage writes and reads the
extraction again, frees scan_en and test_mode for the report alone, and
lists the nets with a pin over the 0.45 ns aim at ss. A detour (wire over
twice its box and 100 um more) is routed again; otherwise the driver takes
the next size of its kind, while every other cell stays locked, and a
sized cell that would move more than 10 um goes back to its size and
place. Four passes measured 40, 11, 6 and 6 nets; 12 detours were routed
again and 45 drivers sized, of which 28 found no room and stayed. The
three nets left over 0.5 ns at sign-off are of that kind: load_slew98873
(buf_1 driving two buffers, 0.726 ns), load_slew98700 (buf_4, 0.601 ns at
an antenna diode's net) and antbuf98948 (0.505 ns).

The stage's setup figure fell from +0.052 to -0.044 ns (a finger 5 pilot
accumulator path, which the repair had left at +0.05 ns); sign-off reads
+0.015 ns.

5  Floorplan candidate (d): the logic between the pairs
=======================================================

Record R18, section 2, found no tree on floorplan (b) within 3.5 ns, so a
floorplan with the logic between the pairs was built on the same outline
and compared at the tree stage. Candidate (d) (``SRAM_PATTERN=cross``) puts
one turned pair in each corner, on the met5 strap pairs as in (b), with 20
um rows beside the outer SRAMs (the setting ``west_strip``, with
``east_strip``). The logic lies in a column 513.7 um wide down the middle
and in the band of 296.1 um between the rows. clk_core and scan_clk enter
on the north edge over the column at the die's centre (x = 1,205.4 um).
The clock sinks' centroid moves from (808, 849) um to (1,201, 867) um, and
the registers' mean distance from it falls from 843 to 602 um, the
farthest from 1,895 to 1,508 um.

Five runs took (d) to the tree stage at 4 threads, each from the
synthesized netlist of the closure build (``make rake8-cts
SRAM_PATTERN=cross THREADS=4`` in a copy of the build folder). Clock
figures are from each tree stage's clock report at ss; the scan_clk figure
traces the tree stage's layout on estimated wires; overflow is the
placement stage's first global route.

===================================  =============  =============  =============  =============  =============  =============
Figure                               (b), closure   (d) run 1      run 2          run 3          run 4          run 5
===================================  =============  =============  =============  =============  =============  =============
Regions                              pairs          as in (b)      1, mux at      fingers by     4, shared      fingers by
                                                                   the crossing   quarter        units at the   side, column
                                                                                                 centre         shared
clk_core latest at ss (ns)           4.430          4.825          4.559          4.091          4.296          4.245
clk_core skew at ss (ns)             0.596          0.579          0.637          0.619          0.522          0.397
scan_clk latest, shift, ss (ns)      4.977          --             4.596          4.143          4.369          4.288
Groups on plan at ss                 8 of 8         8 of 8         8 of 8         7 of 8         8 of 8         8 of 8
Hold buffers (% of cell area)        0.99           0.92           1.16           0.77           0.75           0.55
Placed setup WNS, ideal clocks (ns)  +0.536         +0.335         -0.067         -0.093         -0.446         -0.194
Tree-stage setup WNS (ns)            +0.018         +0.008         +0.071         +0.052         +0.023         +0.106
First global route overflow          3,098          9,356          8,390          40,161         42,478         23,784
Gate copies by region                316            450            475            176            193            279
===================================  =============  =============  =============  =============  =============  =============

No run of (d) reaches 3.5 ns. The best, run 5, reads clk_core's latest
register 0.185 ns earlier than (b) and its skew within 0.6 ns, but its
first global route overflows by 23,784 tracks against 3,098, vertically
across the column just above and below the combiner, where every finger's
traffic to the shared units passes the crossing. The band's arms hold only
about half of a side's fingers at the common fill, so each finger region
also needs part of the column.

The latest path of run 5 shows why the north pin gains little: the port
and the test clock mux take 0.45 ns, the trunk down the column still takes
two clkbuf_16 (1.12 ns at its end, against 1.07 ns in (b)), the tree
builder's root and eight levels to the leaves bring it to 3.52 ns, and the
gate copy and its subtree add 0.73 ns. The builder's depth for 10,565 pins,
about 2.4 ns from its root to the gates, stays whatever the floorplan, so
3.5 ns would need the tree stage's levels shortened as well. (b) is kept;
(d) stays in the floorplan script as a candidate pattern, and the default
pattern's floorplan and global placement DEFs stay byte-identical with it
(sha256 checked at its first and last commit).

6  Release 2.0
==============

Layout B is release 2.0 (commit 1a4cf52). ``make rake8-signoff
SIGNOFF_ARGS=--record THREADS=8`` gave::

    SIGNOFF FAIL noia_rake8 (not signed off): 26 passed; failed: clocks; open: electrical, goals; not applicable: lock, frozen, rebuilt, levels, record

The record ran in a second checkout of the same commit, beside which no
locked copy of the limits stood, so lock was not applicable there. Setup
+0.015 ns at ss and hold +0.122 ns at ff pass in all 42 scenes. Every check
of the clocks item passes (the register clock slews at tt within 0.150 ns,
0.123 ns at most by the stage report, and the port skew within 0.5 ns); it
failed only because nothing failed under its pending row any more, so the
row is removed. Electrical (9 pins, section 4) and goals (99.85 mW, share
0.233) stay open. ``signoff run signoff/noia_rake8.toml --release`` then gave::

    SIGNOFF FAIL noia_rake8 (not signed off): 29 passed; failed: electrical, goals; not applicable: frozen, rebuilt, levels

The release bars count an open item as failed; lock, clocks and record (18
of 18 figures against the record run's rows) pass. The hand-off views of
``build/noia_rake8/handoff`` (GDS, LEF, netlists, the mode constraints, SPEF
and timing views at ss, tt and ff, each view in a session of its own, and
the spare-cell list) were written by the same make run from the layout
that sign-off read.

The README's layout and congestion pictures are of this layout (``make
rake8-readme-image`` and ``make rake8-congestion-image``). The project's
checks of the record run:

======================================  ================  ===============================
Check                                   Limit             Release 2.0
======================================  ================  ===============================
clk_core latest register at ss          3.5 ns            4.687 ns (missed)
scan_clk latest register, shift, ss     3.5 ns            5.219 ns (missed)
Skew outside the groups, clk_core       0.6 ns            0.767 ns (missed)
dump_early groups at ss                 -1.0 +- 0.15 ns   8 of 8, -0.857 to -1.122 ns
SRAM capture after clk0, ss and ff      0.3 ns            -0.021 to +0.134 ns
Hold buffers                            under 8 %         1.39 %
Routed utilization                      48 +- 1 %         48.6 %
Floorplan check, routed                 9 checks          9 passed
Views                                   13 checks         13 passed
Scan shift, final netlist               8 chains          PASS, 1,356 to 1,357 registers
Four-state reset                        no X              XSTATE PASS (its fault fails)
Spare listing                           808 cells         PASS, largest move 0.00 um
======================================  ================  ===============================

Sign-off report excerpts of the record run (electrical, clocks and goals)::

    OPEN  electrical   17 of 19 items passed, 263 s
            fail slew/func/ss_100C_1v60: 9 pins over; worst load_slew98874/A 0.7259 ns (at most 0.5)
            fail slew/shift/ss_100C_1v60: 9 pins over; worst load_slew98874/A 0.7259 ns (at most 0.5)
    FAIL  clocks       16 of 17 items passed, 495 s
            fail pending/*: nothing fails under the pending row noia_rake8:clocks: remove the row
    OPEN  goals        4 of 6 items passed, 0 s
            fail clock_power_share: 0.23305 (at most 0.18)
            fail power_mw: 99.851 (at most 90.6)

Releases 1.2 and 1.3.1 were rebuilt from fresh clones with ``make final
THREADS=4`` and ``make eco THREADS=4``: at commit 544d2d9 from an empty
build folder, then at 1a4cf52 (the block's repair stage reran and wrote the
same 7_eco.odb, so nothing after it reran), then at 95e45b2 (the regions of candidate (d)
are an input of the block's global placement, which reran and wrote the
same database, so nothing after it reran). The block's final DEF (b1edec29ef4a6d67) and the ECO's
final DEF (4a17b2ea1e9520df) equal record R18's each time; the later commits change documents and records only.

7  Open
=======

- Clock insertion and skew (section 6), after the three attempts of
  sections 2 and 5 and record R18, section 3; the tree builder's depth
  stays.
- Power and clock-power share; the region copies and strength-8 upper
  levels are the price of the latency gained.
- 9 slew pins on three nets whose drivers found no room to grow; letting
  repeaters move farther, or a buffer where the net's driver cannot grow,
  was not tried.
- The slow-net step sized a logic cell (an xor2) in its first version and
  the legalizer moved it 82.6 um; the move limit of 10 um now puts such a
  cell back. Stage setup fell to -0.044 ns (sign-off +0.015 ns).
- Candidate (d)'s figures are from the tree stage only; it was not routed.
