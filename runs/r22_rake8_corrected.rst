.. ============================================================================
.. r22_rake8_corrected.rst : noia_rake8 on the corrected RTL, release 2.2
.. ============================================================================

##########################################################
R22  noia_rake8 on the corrected RTL: release 2.2
##########################################################

Run record R21 corrected four RTL defects and laid out the block (release
1.3.2), but a fresh build of noia_rake8 on the corrected RTL stopped in its
repair stage. This record finds the cause, mends it in the floorplan and the
tree stage, and makes release 2.2 from the result. Every build here is
``make rake8 THREADS=4``; the RTL is that of commit 5f75e49 with the
patches of ``eco/`` and ``derivative/``, synthesized to 56,541 cells.

1  Cause: the band's west mouth
===============================

The fresh build of commit 28d8cd6 (run R21F) was read stage by stage, and
compared with the trial layout of run R21T, whose netlist differs only in
its synthesis constraints (run record R21, section 3).

* Placement. The placement stage's first global route reported 6,734
  over-capacity tracks against R21T's 5,935, and its picture put the
  difference at one place: the corner where the west plaza meets the band,
  under the south-west corner of the west north SRAM (x = 494, y = 1,001
  um). There, 30 um tiles held 80 to 92 % of their area in cells after
  legalization, against 48 % for the core; the box of 90 x 100 um at the
  corner held 516 cells (R21T: 302), and by the route stage 693, 319 of
  them repair buffers (load_slew).
* Route stage. The first global route read -0.704 ns (R21T: -0.103 ns) on
  the register bridge's read path, from ``u_ahb_slave.request_address[0]``
  at the north edge down the plaza, east along the band and back to
  ``u_register_file.read_data[1]``: 26 cells after the register, 18 of them
  repair buffers and inverter pairs. The route stage's repairs left -0.238
  ns, and their global route warned that 4 % of the die asked for more than
  detailed routing could fill.
* Repair stage. Its extraction found 238 slew violations and 558 pins at or
  over their limits, and its rounds did not bring these down (436 and 431;
  R21T: 54, 20 and 3), because the slow nets had been routed round the
  crowded corner: the first slow-net pass found 122 nets over 0.45 ns,
  among them wires of 1,188 um round a box of 398 um and 1,148 um round 151
  um. Routing 79 of them again crowded the same corner: the router's
  violations stood at (450 to 503, 965 to 1,018) um, "more nets than
  tracks", 567 after six calls, and the extraction stopped (RCX-0577).

The plaza's nets to the band, those of the north and west pins among them,
turn round the SRAM corners at the band's west mouth, and the repairs buffer
them there; the placer had put logic into the same corners. The gap mouths
between SRAMs already had soft blockages for this reason (run record R16);
the band's west mouth had none.

2  Mend 1: soft blockages at the band's west mouth
==================================================

``flow/floorplan8.tcl`` puts a soft blockage of 120 x 120 um centred on
each of the two SRAM corners at the band's west mouth (``band_mouth_reach``
60 um in ``flow/noia_rake8_settings.tcl``, the depth of the gap mouths'
blockages). A blockage with a density limit was tried first and dropped:
the legalizer's check takes it as hard and fails on the taps under it
(DPL-0033).

Run R22T, commit 7661d8c:

==========================================  =================  =================
Figure                                      R21F (28d8cd6)     R22T (7661d8c)
==========================================  =================  =================
Placement's global route, over capacity     6,734 tracks       4,680 tracks
Cells in the 90 x 100 um box at the corner  516                131
First global route, setup at ss             -0.704 ns          +0.191 ns
After the route stage's repairs             -0.238 ns          +0.360 ns
Detailed route, setup at ss                 -0.184 ns          +0.448 ns, 0 DRC
Repair stage: pins at or over limits        558, 436, 431      127, 17, 10, 0
Repair stage: slow nets over 0.45 ns        122, stopped       5, then 0
Repair stage end                            RCX-0577           +0.452 ns, clean
==========================================  =================  =================

Its placement picture (the placement stage's first global route) shows
the corners clear; the remaining crowding lies in the band below the first
pair, as in every earlier layout of candidate (b). A fresh clone of commit
7661d8c rebuilt it from an empty build folder: the synthesized netlist, the
floorplan, placed, tree and routed DEFs, the final DEF (025762641ee44a28)
and the final netlist equal.

Sign-off of R22T (``make rake8-signoff SIGNOFF_ARGS=--record THREADS=6`` in
the main checkout) gave::

    SIGNOFF OPEN noia_rake8 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

with setup +0.605 ns, hold +0.112 ns, power 97.56 mW and clock share 0.218
(goals open, as in release 2.1). The project's checks were not run on it:
the next mend had been committed while its sign-off ran, and the make that
runs the checks began to rebuild the tree stage, so it was stopped and its
figures were taken back from ``runs/signoff.csv``.

3  Mend 2: the dump_early groups' trim
======================================

The tree stage's report of R22T put five of the eight dump_early groups off
plan (fingers 2, 3, 5, 6 and 7 at -1.181 to -1.272 ns, plan -1.00 +- 0.15
ns), and so did its routed layout (four groups, -1.206 to -1.291 ns). A
scratch copy of the tree stage that printed each group's error showed the
cause: the taps of those five groups landed 0.74 to 1.02 ns early, and the
trim, at most three clock buffers in front of the tap (the block's
``clock_pad_limit``), left them 0.21 to 0.28 ns early, each with three
buffers. ``flow/noia_rake8_clock.tcl`` allows six. The SRAM clocks' trims,
which use the same limit, take two buffers each and did not change.

With six, the tree stage put every group within -0.913 to -1.069 ns, and
the routed layout within -0.897 to -1.091 ns at ss.

4  Release 2.2
==============

Release 2.2 is commit 7c66b13 (RTL of commit 5f75e49). A fresh clone of it
built the layout from an empty build folder (``make rake8 THREADS=4``):
final DEF d55f21b057211597, final netlist d1d5dd49ad5bfa54; a second build,
from R22T's build folder, redid the stages from the tree on and gave the
same synthesized netlist, tree, routed and final DEFs and final netlist.
The fresh clone's build folder was copied into the main checkout's, where
``make rake8`` then had nothing to do. Its repair stage found 3 slow
nets and routed them clean; the flow's last report reads setup +0.462 ns
and hold +0.419 ns at ss, +0.130 ns at ff, utilization 47.2 %, 1.37 % hold
buffers.

``make rake8-signoff SIGNOFF_ARGS=--record THREADS=8`` in the main
checkout, with the locked limits beside it (run R22)::

    SIGNOFF OPEN noia_rake8 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

Every item but the goals passed: lock, design, size, structure, bench,
grid, antenna, macros, crossings, placement, equivalence, parasitics,
electrical, slack (42 of 42), corners, coverage, clocks, constrained,
exceptions, sdc, power, routing, IR, LVS, RTL, gate-level simulation,
mutants, DRC and faults (18 of 18). The goals were open on power, 97.665
mW against 90.6 mW, and clock share, 0.219 against 0.18, both pending
rows.
Figures (``runs/signoff.csv``): setup +0.553 ns, hold +0.116 ns, 56,541
cells after synthesis, standard-cell area 825,553 um2, wire 3.53 m, die
4.171 mm2. Of the power, the eight SRAMs' allowance is 32.00 mW and their
views 18.25 mW.

The project's checks in the same make:

* Clock targets: clk_core 4.776 ns and scan_clk 4.961 ns (shift) at ss and
  skew 0.714 ns outside the groups fail, as in release 2.1; every
  dump_early group on plan (-0.896 to -1.091 ns at ss); SRAM capture
  -0.012 to +0.088 ns after clk0 over ss and ff; hold buffers 1.37 %;
  utilization 47.2 %. The skew schedule was regenerated in a clean
  checkout of commit a8bc177.
* Floorplan check on the routed layout: it failed on its keepout rule,
  which took the two band-mouth blockages for blockages away from any gap
  mouth. The rule now accepts a square of at most 120 um centred on a west
  corner of a macro with no macro west of it, on its edge facing the other
  row (commit cb9b8e2); rerun on the same layout, 9 of 9 pass, and the
  failing fixture gains two blockages that the rule reports.
* Views 13 of 13; XSTATE PASS on the three four-state runs; SCAN PASS, 8
  chains of 1,357 to 1,358 registers, and the cut chain fails as it must;
  spare list PASS, 100 clusters, 800 of 800 cells, none moved.

``make rake8-signoff-command SIGNOFF_ARGS=--release THREADS=8`` in the
main checkout after it::

    SIGNOFF FAIL noia_rake8 (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels

The record item passed (18 of 18 against the record run's rows); the goals
fail because a release run counts open items as failed.

The block and its ECO beside it: a fresh clone of commit ba43c53 ran
``make final THREADS=4`` and ``make eco THREADS=4`` from an empty build
folder. Release 1.2's final DEF (b1edec29ef4a6d67) and release 1.3.2's ECO
final DEF (87a1800f1fcce9f8) came out equal to those that were signed off,
so the changes of this record left the block's and the ECO's stages alone.

Clock power by component (``make rake8-clock-power`` on the release run's
power check): the clock network takes 21.40 mW of the 97.665 mW (release
2.1: 23.27 mW), summed from its components to sign-off's figure. The tree
builder's ungated upper levels take 6.14 mW (release 2.1: 5.81), the
doubled upper cells 2.12 mW (2.73), the region copies of the gates 1.88 mW
(1.78) and the late-leaf taps 0.74 mW (1.33); the register clock pins 2.43
mW and the leaf wire 2.23 mW.

5  Open
=======

* The insertion limit and the power goals stay open as in release 2.1 (run
  record R20); the corrected netlist and the mends above did not change the
  tree's structure.
* The route stage's floor of -0.3 ns (run record R21) was not needed by
  this layout, which starts detailed routing at +0.360 ns; it was left as it
  is, since it is an input of the route stage.
* One draw: the blockages were judged on this netlist and placement alone,
  not over several placements.
* The release 1.3 bench's registers run at ten fingers (design review row
  C5), run on the corrected RTL with FINGERS_PER_BANK changed in a copy,
  as ``make bound-sim`` does: its retire offsets 8 to 17 read BBCCCCCCCC
  and the run fails, since they do not span the symbol end. At eight
  fingers the same window reads AABBCCCCCC and passes, as at six in CI. A
  copy of the bench whose window starts at offset 4 reads AAAABBCCCC at ten
  fingers and passes. The band of two offsets that step the delay and
  discard the symbol lies two cycles earlier at ten fingers; why was not
  analysed, and the bench was not changed.
