.. ============================================================================
.. r09_release.rst : release 1.0, whole sign-off from a fresh clone
.. ============================================================================

##########################################################
R09  Release 1.0: whole sign-off from a fresh clone
##########################################################

1  Run
======

A fresh clone of commit 42bfacb, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record`` at the default 8 threads: synthesis,
the flow to the repaired, routed layout, the hand-off views, the whole
sign-off command in both modes at ss, tt and ff, and the project's checks
(clock targets, floorplan check on the routed layout, view read-back,
four-state reset and scan shift simulations). It started at 01:08:35 UTC on
21 December 2026 and ended after 4,000 s (67 minutes), of which the flow
took about 29 minutes. The sign-off command was also run with ``--release``
on the same layout, beside the first run, for 2,520 s.

The clone's parent folder held no copy of the locked limits, so the lock
check had nothing to compare in either run (N/A). It was run on its own in
the same clone afterwards, with the lock in place, and passed (2 of 2). The
clock target check was run a second time on the same layout once the clone
was clean again, so that the skew schedule names the commit: the first
measurement followed the sign-off command, whose ``--record`` had changed
``runs/signoff.csv`` in the clone. Its figures did not change.

The CI entry point (``.ci/run``, which calls ``make ci``) ran on another
fresh clone of 42bfacb with an empty home folder and passed its nine steps
in about ten minutes.

Three later commits (c304395, c17b44c, 0ff4a2a) share code between the flow
scripts without changing what they do. Rebuilt with them in the same clone,
the floorplan DEF and, from the clock tree on, the routed, ECO and final
DEF and the ss SPEF are byte-identical to those of this run.

2  Verdicts
===========

The last lines of the two sign-off runs were::

    make signoff:  SIGNOFF PASS noia_rake: 28 passed; not applicable: lock, frozen,
                   rebuilt, levels, faults, record
    --release:     SIGNOFF PASS noia_rake: 29 passed; not applicable: lock, frozen,
                   rebuilt, levels, faults

In the first run the record check had nothing to compare, since the run
wrote the figures; in the release run it compared them and passed. The
project's checks ended as listed below. ``make signoff`` exited with 2,
because the view check failed.

==============================  =============================================
Check                           Result
==============================  =============================================
Clock targets                   33 passed or reported, 0 failed
Floorplan check, routed         9 passed, 0 failed
View check                      11 passed, 2 failed (timing at ss and tt)
Four-state reset (RTL, synth,   XSTATE PASS on each; the fault patch fails as
placed)                         it must
Scan shift                      SCAN PASS, 8 chains of 1,079 to 1,080
                                registers; the cut chain fails as it must
==============================  =============================================

The view check's failure is one pair of arcs::

    timing ss_100C_1v60  FAIL  712 arcs of 178 ports against the open timer,
        tolerance 10 ps or 2 %, largest deviation srch_valid hold min rise to
        clk_core +30.7 ps
        srch_valid hold min rise to clk_core: Liberty 0.829 ns, timer 0.799 ns

The Liberty view is the pessimistic side. The router's own timer gives the
Liberty's value on this arc, so the two timers' delay calculation on
srch_valid's input buffer tree differs by 31 ps at ss and 15 ps at tt; ff
passes (9.3 ps). The item stays open in signoff/pending.

3  Figures
==========

The main figures of the run are listed below.

==========================================  ===================================
Figure                                      Value
==========================================  ===================================
Setup slack, worst scene                    +0.706 ns
Hold slack, worst scene                     +0.112 ns
Cell area (sign-off, without taps)          647,524 um2
Utilization (specification, taps included)  49.0% (0.6690 mm2 in 1.3661 mm2)
Die / core area                             3.155 / 3.073 mm2
Static IR drop, VPWR / VGND                 0.031% / 0.031%
Power, workload at tt_025C_1v80             78.0 mW
clk_core insertion at ss / tt / ff          3.473 / 1.891 / 1.247 ns
clk_adc insertion at ss / tt / ff           1.887 / 1.032 / 0.686 ns
hclk insertion at ss / tt / ff              0.939 / 0.520 / 0.350 ns
scan_clk insertion at ss / tt / ff (shift)  4.702 / 2.539 / 1.664 ns (reported)
Skew outside groups, clk_core, ss / ff      0.356 / 0.132 ns
dump_early offsets at ss                    -0.990 to -1.098 ns
SRAM capture after clk0                     -0.123 to +0.184 ns
Hold buffers                                888, 0.74% of the cell area
First global route overflow                 545 tracks, 489 after repairs
Coverage, lines / branches                  98.4% / 96.1%
Mutants, all / control                      30 of 30 / 20 of 20
==========================================  ===================================

The figures that the sign-off command records are in ``runs/signoff.csv``,
written by this run.

4  Open
=======

The first global route still overflows the adjusted capacity (record R08,
section 6), although detailed routing ends clean and the routing, DRC and
LVS checks pass. The view check's timing comparison fails at ss and tt on
one port's hold arcs, as described above. The clk_core insertion delay
meets its 3.5 ns pass line by 27 ps and misses the flow's 3.2 ns aim.
