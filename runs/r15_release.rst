.. ============================================================================
.. r15_release.rst : release 1.3.1, the ECO of release 1.3 signed off
.. ============================================================================

##########################################################################
R15  Release 1.3.1: the ECO's slew closed at the cause, and its sign-off
##########################################################################

1  Run
======

A fresh clone of commit 1a50a3f, with an empty build folder and a copy of
the locked limits beside it, ran ``make signoff SIGNOFF_ARGS=--record`` at 4
threads from 19:15 to 20:11 UTC on 21 December 2026: the base flow from the
RTL to release 1.2's routed, repaired layout, its views, the base
configuration's whole sign-off and the project's checks. The clone was then
brought forward to commit da49898, the release commit, whose changes to
1a50a3f are the ECO's repair stages and settings, the correlation check, the
allocator bench of the change with its faults, the ECO configuration's
faults, the pending list and documents; no input of a base stage changed.
In the same clone ``make eco`` ran from 21:02 to 21:24 UTC, then ``make
eco-signoff SIGNOFF_ARGS=--record`` at 6 threads (the ECO's whole sign-off
and the project's checks on the ECO layout), and after it had written its
rows to ``runs/signoff.csv``, ``signoff run signoff/noia_rake_eco.toml
--release`` against them, until 22:42 UTC.

2  The base: release 1.2 rebuilt
================================

The base layout came out byte-identical to release 1.2's for the third time
(R13, R14): the synthesized netlist, the tree-stage, routed and final DEF,
the final netlist and the ss SPEF have R13's checksums. Its sign-off::

    SIGNOFF PASS noia_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Clock targets 33 passed, 0 failed; floorplan check 9 of 9; view read-back 13
of 13; XSTATE PASS three times, SCAN PASS (8 chains of 1,079 to 1,080
registers), and their failing inputs failed as they must.

3  Why the stages and sign-off disagreed
========================================

Release 1.3's record said that the ECO's repair stages read the 7 pins under
0.5 ns while sign-off read them up to 0.61 ns. Read net by net, that was
wrong: the last repair stage read them over the limit too (its log lists
them in every pass), and left them because it had no mend for their cause.

Sign-off's parasitics step runs OpenROAD's extractor on its own database of
the layout with the kit's max rules for ss, the file that the flow also
gives the router's extractor, after setting the cut resistances of mcon and
via to via4; its timer reads that SPEF with the slow Liberty and each mode's
constraints. The three nets of the 7 pins on R14's layout (ss, routed) are
listed below.

================  ============  =========  ==========  =========  ===============  ===============
Net               Driver        Wire       C sign-off  C stage    Slew, sign-off   Slew, stage
================  ============  =========  ==========  =========  ===============  ===============
eco_net_569       a221oi_1      25.6 um    6.1 fF      6.6 fF     0.609 ns         0.635 ns
eco_net_257       xnor2_1       40.3 um    8.6 fF      9.4 fF     0.524 ns         0.553 ns
net62149 (base)   buf_2 (base)  302.1 um   64.5 fF     71.3 fF    0.537 ns         0.587 ns
================  ============  =========  ==========  =========  ===============  ===============

The stage's extraction is the heavier one. With sign-off's SPEF read into
the router's timer, its slews equal sign-off's within 0.1 ps (0.6093 ns at
eco_cell_569/Y), so the timers agree and the difference is extraction alone.
Over all the change's nets, those with a pin on a cell of the change or of
its repairs (``make eco-correlation``, on R14's layout and sign-off run)::

    Change nets                  1934 (6437 pins)
    Total capacitance ratio      min 0.927  median 1.134  max 2.011
    Ground capacitance ratio     min 0.919  median 1.336  max 14.192
    Coupling capacitance ratio   min 0.000  median 0.909  max 1.270
    Resistance ratio             min 0.719  median 0.947  max 0.984
    Slew stage - sign-off (ns)   min -0.020  median 0.012  max 0.056
    Slew ratio, 822 pins >= 0.35 ns  min 0.956  median 1.049  max 1.150
    Lowest ratio                 0.956 at eco_cell_571/C1 (sign-off 0.358 ns, stage 0.342 ns)
    Aim for the stage            0.478 ns (limit x lowest ratio)

The router's extractor grounds more capacitance and couples less, and reads
5 % less resistance (sign-off's cut resistances). Pin for pin its slew is
1.2 % over sign-off's at the median and at worst 4.4 % under it, so the last
stage now judges its own extraction at 0.5 x 0.956 = 0.478 ns
(``flow/eco_settings.tcl``, with the derivation beside the value). On this
release's layout the same check gives the same lowest ratio, 0.956, at the
same pin (1,943 nets, 821 pins from 0.35 ns). The route stage's list of
nets broken on extracted wires now rests on an extraction that its timer
takes in (``-for_timing``); without it the timer had kept the global-route
estimates, and listed 57 pins where it now lists 69. Its repair on
extracted wires still adds nothing: the router's routed-timing repair finds
211 violations left in the crowded corner and puts its cells back, in R14
as now, so the last stage carries the closure.

The causes, from the layout and the slow Liberty:

* eco_net_569 and eco_net_257 are short nets driven by the change's own
  smallest complex gates. At ss the rising output of a221oi_1 passes 0.5 ns
  above about 6.5 fF (0.581 ns at 7.7 fF in its table) and carries 8 fF
  here; xnor2_1 carries 13 fF and reaches 0.52 ns. No load is far, and the
  old stage only buffered loads farther than 60 um from their driver.
* net62149 is a base net that the change does not touch. Release 1.2 routed
  it in 59.6 um (50.7 um of met2); the detailed router took it up beside the
  change's wires and left 302.1 um, 160.5 um of it on met1, round a box of 54
  um.

The nets lie in the change's own area, the plaza's north-east corner (x 460
to 582 um, y 1,254 to 1,428 um in the ECO picture), among the change's cells
and not round the north plaza: no route went round the plaza because a cell
stood on the wrong side. So no cell was moved for it and no layer
assignment was made; the detours are the detailed router's, in the crowded
gcells of that corner, and a new route of the net cures them (below).

R14's attempt that judged the old stage at 0.45 ns with sizing lost 0.70 ns
of setup on the merged-path test (monitor_delay[0] to monitor_merged). Its
setup report shows why: not the sizing, but the old stage's buffers, each
put at the mean place of all the net's far loads and, in later passes,
halfway back to the driver. Five buf_4 (eco_fix83088, 83053, 83112, 83077,
83052) stood in series on that path, 1.6 ns of cells, each on a net that the
pass before had split, and one buffer drove loads on opposite sides of it.

4  The last stage, rewritten
============================

``flow/eco_fix.tcl`` judges both modes at ss on its ``-for_timing``
extraction at the 0.478 ns aim and mends each net over it by its cause, in
up to six passes, each followed by an incremental global and detailed route:

* Detour: a net routed more than twice the box round its cells, and 100 um
  over it, loses its wires and is routed anew.
* Weak driver: a cell of the change or of its repairs takes its next drive
  strength, once, where all its loads lie within 60 um, or where it is of
  the smallest size on a wire of at most 120 um. A base driver is sized only
  in place, to a next size of the same footprint (inv_1 to inv_2), and
  counts against the cells_resized goal.
* Far loads: each group of loads farther than 60 um, within 60 um of one
  another, gets a buf_4 at its mean place, halfway to the driver in a later
  pass. A net with its loads on two sides now gets two buffers, not one
  between them.
* Otherwise a buffer beside the driver takes its loads.

A cell that grows in the full rows of that corner, or a buffer put beside a
driver there, is legalized up to 50 um away from its nets, so the last two
passes widen no cell and put no buffer beside a driver; they mend only what
the earlier passes moved.

The stage's log in this run (its route input and its output are
byte-identical to the development trial's, section 8)::

    eco_fix: pass 1, 25 nets over the aim
    eco_fix: pass 2, 15 nets over the aim
    eco_fix: pass 3, 6 nets over the aim
    eco_fix: pass 4, 3 nets over the aim
    eco_fix: pass 5, 2 nets over the aim
    eco_fix: pass 6, 1 nets over the aim
    eco_fix: 25 buffers, 14 cells sized, 17 detours routed again, 1 nets over the aim: eco_net_277

The one net left over the aim, eco_net_277, reads 0.51 ns on the stage's
extraction and 0.468 ns at sign-off, the worst slew on any net of the change.
The rows of that corner are full: three of the sized cells (eco_cell_569,
eco_cell_320 and eco_cell_297) and one buffer were legalized 49 to 72 um
from the places asked for (the legalizer warned of each), so their nets run
longer than they did; sign-off reads them within the limit (0.415 ns at
eco_cell_569/Y).
What the stage added and changed, against release 1.3's stage (21 buffers):

==================================  =============================================================
Item                                Release 1.3.1 (R15)
==================================  =============================================================
Buffers (buf_4)                     25, for far loads in groups and beside two drivers
Cells sized, new                    8: eco_cell_569 (a221oi_2), 257 (xnor2_2), 395 (nor4_2),
                                    397 and 320 (xor2_2), 297 (o22ai_2), 298 (inv_2),
                                    load_slew82529 (buf_2)
Cells sized in place, base          6 inverters inv_1 to inv_2 (remap77501, _37784_, _66435_,
                                    _37254_, _37145_, _66433_)
Nets routed anew as detours         17 (302 to 58 um for net62149; 671 to 204 um for net79825)
Standard-cell area                  660,154 um2 (R14: 660,092), utilization 49.5 %
==================================  =============================================================

The 7 pins of R14 at sign-off, before and after:

==================================  ==========  ==========
Pin                                 R14         R15
==================================  ==========  ==========
eco_cell_569/Y, load_slew82989/A    0.609 ns    0.415 ns
eco_cell_257/Y, eco_cell_256/B1     0.524 ns    0.433 ns
load_slew62149/X, _37132_/B2,       0.537 ns    0.177 ns
_66551_/A2
==================================  ==========  ==========

5  Verdicts of the ECO
======================

The last lines of the two sign-off runs of the ECO configuration::

    SIGNOFF PASS noia_rake_eco: 32 passed; not applicable: levels, record
    SIGNOFF PASS noia_rake_eco: 33 passed; not applicable: levels

The first is ``make eco-signoff SIGNOFF_ARGS=--record``, the second
``--release`` against the rows that the first wrote. The electrical check,
before (R14) and after::

    OPEN  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 7 pins over; worst eco_cell_569/Y 0.6092 ns (at most 0.5), load_slew82989/A 0.6092 ns
          fail slew/shift/ss_100C_1v60: 7 pins over; worst eco_cell_569/Y 0.6092 ns (at most 0.5), load_slew82989/A 0.6092 ns

    PASS  electrical   19 of 19 items passed
          slew/func/ss_100C_1v60: 0 pins over; worst g_deskew[3].u_deskew_ram.u_sram/addr0[2] 0.3796 ns (at most 0.5)

(The worst pin named is an SRAM address pin, held to the constraints' 0.5
ns; the worst on the change's nets is eco_cell_277/Y at 0.468 ns.) The row
``noia_rake_eco:electrical:slew/*/ss_100C_1v60`` left ``signoff/pending``
in the release commit, and this run passed the item. The ECO's own items::

    PASS  rebuilt      1 of 1 items passed          (eco/merge_retire.change equals the generated change)
    PASS  frozen       6 of 6 items passed          (ports, pins, pin_order, outline, clock_tree, listed)
    PASS  equiv        6 of 6 items passed          (final netlist against the reference netlist)
    PASS  rtl          7 of 7 items passed          (final netlist against the patched RTL)
    PASS  goals        11 of 11 items passed
          cells_added=1547 cells_removed=91 cells_moved=163 cells_resized=6 nets_rerouted=3331
    PASS  faults       15 of 15 items passed        (11 caught by the bench, 4 by make eco-unit)
    PASS  mutants      2 of 2 items passed          (30 of 30, 20 of 20)
    PASS  gatesim      24 of 24 items passed

The goals hold at release 1.3's bounds (1,700, 91, 200, 10 and 3,600). The
six resized cells are the base inverters sized in place by the last stage.
Against R14, 4 more cells were added and 109 more nets rerouted.

The project's checks on the ECO layout (``make eco-signoff``):

======================================  ==========================================
Check                                   Result
======================================  ==========================================
Clock targets (make clock-targets)      32 passed or reported, 1 failed: the
                                        utilization, 49.5 %
Floorplan check on the routed layout    8 passed, 1 failed: the utilization
View read-back (make views-check)       13 passed, 0 failed
Four-state reset                        XSTATE PASS on the patched RTL, the
                                        reference and the final netlists
Scan shift (final netlist)              SCAN PASS, 8 chains of 1,082 to 1,083
                                        registers; the cut chain fails as it must
Equivalence of the final netlist        EQUIVALENT to the patched RTL
The committed change                    equals the generated change
Allocator bench (make eco-unit, CI)     ALLOCATOR PASS, all six cases reached
Correlation (make eco-correlation)      lowest slew ratio 0.956, aim 0.478 ns
======================================  ==========================================

6  Figures against releases 1.3 and 1.2
=======================================

Measured on the ECO layout by sign-off (this run) and by the project's
checks, against release 1.3 (R14) and release 1.2 (R13):

=======================================  =================  ==================  ==================  ==================
Target                                   Limit              Release 1.2 (R13)   Release 1.3 (R14)   Release 1.3.1 (R15)
=======================================  =================  ==================  ==================  ==================
Clock network power on the workload      at most 12.5 mW    11.77 mW            11.89 mW            11.89 mW
Power on the workload (tt)               at most 74.0 mW    68.96 mW            70.05 mW            70.05 mW
Setup slack, worst scene                 0 ns               +0.532 ns           +0.078 ns           +0.127 ns
Hold slack, worst scene                  0 ns               +0.102 ns           +0.103 ns           +0.103 ns
clk_core / scan_clk insertion at ss      at most 3.5 ns     3.384 / 3.432 ns    3.403 / 3.451 ns    3.387 / 3.435 ns
clk_adc / hclk insertion at ss           at most 3.5 ns     1.430 / 0.889 ns    1.430 / 0.889 ns    1.430 / 0.889 ns
Skew outside groups, clk_core            at most 0.6 ns     0.555 ns            0.574 ns            0.558 ns
dump_early offsets at ss                 -1.0 +- 0.15 ns    -0.950 to -1.042    -0.959 to -1.052    -0.958 to -1.051
SRAM capture after clk0                  at most 0.3 ns     -0.009 to +0.085    -0.009 to +0.085    -0.009 to +0.085
Hold buffers                             under 8 %          1.45 % (1,758)      1.44 % (1,762)      1.44 % (1,762)
Utilization, routed                      48 +- 1 %          48.8 %              49.4 % (missed)     49.5 % (missed)
Cell area, sign-off                      --                 630,107 um2         639,214 um2         639,277 um2
Die area                                 3.12 to 3.17 mm2   3.123 mm2           3.123 mm2           3.123 mm2
Static IR drop                           3 %                0.031 %             0.031 %             0.031 %
Electrical (slew, load, fanout)          clean              clean               7 pins over (open)  clean
DRC, LVS, antennas, routing              clean              clean               clean               clean
Views read back                          13 checks          13 passed           13 passed           13 passed
=======================================  =================  ==================  ==================  ==================

No target that release 1.3 met was lost. Setup gained 49 ps on the same
worst path (the merged-path test), insertion and skew 16 ps, because the
last stage no longer strings buffers on the change's paths and the detours
round the corner were routed anew. Utilization rose by 0.1 point (63 um2 of
cells); the clock and total power are unchanged to 0.01 mW.

7  The cases that release 1.3's bench did not reach
===================================================

``tests/eco_unit/rake_allocator_merge_tb.sv`` (``make eco-unit``, run by CI)
holds the patched allocator and register file with a model of the fingers
and reaches each case at an exact cycle, printing a ``REACHED`` line that
the make target requires; it ends with ``ALLOCATOR PASS`` and passes on the
patched RTL. The outcomes are those of the specification (section 3.10)
and the model's merge rule. Each case has a hand mutant under
``tests/faults/eco`` that the new bench catches and the top-level ECO bench
passes (run with each mutant: bench 18 of 18); all four are own-test faults
of the ECO configuration.

======================================  ==========================================  ==========================
Case                                    Reached and checked                         Hand mutant
======================================  ==========================================  ==========================
RETIRED_MERGED cleared and incremented  clear swept from two cycles before to two   merge_count_clear_wins
in one cycle                            after an increment from 1: 1 up to and in
                                        its cycle, 0 after (clear_c)
CTRL.MERGE_RETIRE written in the        cleared from three cycles before the judge  merge_mark_needs_bit
cycles of a finding                     cycle x to two after: cleared in x - 1 or
                                        later, retired and counted; earlier, kept
RUN falling in the cycles of a finding  every finger retired, none on a mark after  none (the MERGE_RETIRE
                                        RUN fell; RUN written in x - 1 or earlier   mutant covers the case)
                                        counts 0, in x + 1 or later 1
Three-way energy tie within 1           after an action, at each of six monitor     merge_tie_next_index
                                        phases and across the delay wrap
PENDING finger as j or as k             beside a stronger PENDING finger, a tie     merge_pending_ignored
                                        with a lower-index PENDING finger, and a
                                        PENDING finger beside a stronger one
======================================  ==========================================  ==========================

Not fixed by the specification and so checked only for its invariants: RUN
written in the judge cycle itself, where the halt and the merged retirement
fall in one cycle (the RTL counts 0). The cycle in which a clear acts is
taken as the one in which the register file applies the write, one cycle
after CTRL takes it; the interface's wording could also be read as the
write's own cycle. The new bench also catches six of release 1.3's eleven
hand mutants; the other five are left to the top-level bench.

8  Attempts
===========

Each ran on the route stage's output (release 1.3's for a first try of the
rewritten stage, this release's for the rest) and was judged by the stage's
own count and, where it came near, by sign-off's electrical and slack
checks:

* The stage rewritten with detours, sizing of new drivers with no far load
  and far-load buffers, three and then five passes at the aim: sign-off
  electrical 19 of 19 and setup +0.119 ns after three passes, but one net
  (net79880, driven by a clkbuf_1) stayed over the aim, each pass putting
  one more buffer in series on it; five passes did not end it.
* Sizing ahead of far-load buffers, base inverters in place, far loads in
  groups, five passes: a nor4 widened in the last pass was legalized 50 um
  away and left 10 pins up to 1.01 ns at sign-off.
* A widened cell put back where it landed more than 5 um away, with a
  buffer beside its driver instead: the buffers found no room either and
  the nets grew each pass (0.83 to 1.01 ns on eco_net_569 by the stage's
  extraction). Letting the
  change's cells within 10 um shift to make room threw one 49 um. Neither
  was kept.
* Eight passes with widening up to the sixth: widening in the fifth and
  sixth passes moved cells again, and the seventh pass found 8 nets over
  the aim (2 in the fifth); the run was stopped there. Not kept.
* Kept: six passes, no widening and no buffer beside a driver in the last
  two; 1 net over the aim at the stage, 0.468 ns at sign-off.

9  Record rows
==============

``runs/signoff.csv`` holds the base configuration's rows from this run's
base sign-off (equal to release 1.2's) and the ECO configuration's from its
recording run, which the ``--release`` run compared against. After the runs
the clone was made clean again and the ECO's clock target check ran once
more, so that the skew schedule names the release commit.

Not run for this release: ``make eco-paths`` (release 1.2's worst path on
the ECO layout by the router's timer; R14 gave +0.464 ns, and sign-off's
worst path is the merged-path test), ``make clock-power`` and ``make
clock-budget`` (the clock trees are frozen).
