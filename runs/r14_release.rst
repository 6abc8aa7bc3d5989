.. ============================================================================
.. r14_release.rst : release 1.3, the functional ECO on release 1.2's layout
.. ============================================================================

##########################################################################
R14  Release 1.3: functional ECO on release 1.2's layout, and its sign-off
##########################################################################

1  Run
======

A fresh clone of commit 72b33e0, with an empty build folder and a copy of
the locked limits beside it, ran ``make signoff SIGNOFF_ARGS=--record`` at 4
threads from 14:36 to 15:36 UTC on 21 December 2026: synthesis, the base
flow to release 1.2's routed, repaired layout, its views, the whole sign-off
of the base configuration and the project's checks. The clone was then
brought forward to commit 8d281a9, whose changes to 72b33e0 are the ECO's
own scripts, its sign-off configuration, the pending list, the scan cut
fixture and documents; no input of a base stage changed, so the base layout
stands as built. In the same clone ``make eco`` (the ECO's stages on the base
database), then ``make eco-signoff SIGNOFF_ARGS=--record`` (the ECO's whole
sign-off and the project's checks on the ECO layout), and beside it
``signoff run signoff/noia_rake_eco.toml --release`` ran, from 16:03 to 17:40 UTC. The ECO configuration's record rows came from a trial run of its
sign-off on the same layout (section 7), so that the ``--release`` run, which
compares against ``runs/signoff.csv``, could start beside the recording one.

2  The base: release 1.2 rebuilt
================================

The base layout came out byte-identical to release 1.2's (run record R13):
the synthesized netlist, the tree-stage, routed and final DEF, the final
netlist and the ss SPEF have the same checksums. Its sign-off::

    SIGNOFF PASS noia_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Clock targets 33 passed, 0 failed; floorplan check 9 of 9; view read-back 13
of 13; XSTATE PASS three times and SCAN PASS (8 chains of 1,079 to 1,080
registers), their failing inputs failing as they must. Every figure equals
R13's (setup +0.532 ns, hold +0.102 ns, power 68.96 mW, clock power 11.77 mW).

3  The ECO's steps
==================

========================================  ====================================================
Step                                      Result
========================================  ====================================================
1 Base                                    build/noia_rake/7_eco.odb of the base flow,
                                          byte-identical to release 1.2's
2 Reference                               the patched RTL synthesized by release 1.2's script:
                                          44,173 cells, 8,660 registers
3 Change (``make eco-change``)            28 changed registers (srch_ready, retire[5:0],
                                          retired_window, settle[2:0], judged[2:1],
                                          outside[5:0], read_data[2] and [23:16]); 24 new
                                          registers; 801 cells added (5,794 um2), 91 removed
                                          (596 um2), 28 pins reconnected. 51 register pins
                                          and 163 base nets taken over proved by SAT, 57
                                          candidates refused. The committed change equals
                                          the generated one
4 Placement (9_eco_place)                 new cells spread to a fill of 0.65 over locked base
                                          cells (36 um from their connections' mean places
                                          on average); no base cell moved; each new
                                          register on the nearest of the 64 root leaves (28
                                          below the configuration gate for MERGE_RETIRE);
                                          chains 1,079-1,080 -> 1,082-1,083 registers
5 Repair and route (9_eco_route,          321 cells on placed wires, 460 on global routes,
9_eco_fix)                                0 on extracted wires (14 base drivers freed), 21
                                          buffers in the fix stage; 1,549 nets routed
                                          incrementally; detailed routing, wiring and
                                          antenna checks clean
6 Final, views, GDS                       the base flow's final, view and stream scripts
========================================  ====================================================

Utilization after the ECO is 49.4 % (660,092 um2 of cells over 1,334,952 um2),
against release 1.2's 48.8 % and the target of 48 +- 1 %.

4  Verdicts of the ECO
======================

The last lines of the two sign-off runs of the ECO configuration::

    SIGNOFF OPEN noia_rake_eco (not signed off): 31 passed; open: electrical; not applicable: levels, record
    SIGNOFF FAIL noia_rake_eco (not signed off): 32 passed; failed: electrical; not applicable: levels

The first is ``make eco-signoff SIGNOFF_ARGS=--record``, the second
``--release``, whose bars allow nothing open. Neither is SIGNOFF PASS: the
electrical check finds 7 pins over the slew limit, which stand in
``signoff/pending``::

    OPEN  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 7 pins over; worst eco_cell_569/Y 0.6092 ns (at most 0.5), load_slew82989/A 0.6092 ns
          fail slew/shift/ss_100C_1v60: 7 pins over; worst eco_cell_569/Y 0.6092 ns (at most 0.5), load_slew82989/A 0.6092 ns

The ECO's own items::

    PASS  rebuilt      1 of 1 items passed          (eco/merge_retire.change equals the generated change)
    PASS  frozen       6 of 6 items passed          (ports, pins, pin_order, outline, clock_tree, listed)
          note: clock_tree: frozen.except allows 24 changes
    PASS  equiv        6 of 6 items passed          (final netlist against the reference netlist)
    PASS  rtl          7 of 7 items passed          (final netlist against the patched RTL)
    PASS  goals        11 of 11 items passed
          cells_added=1543 cells_removed=91 cells_moved=163 cells_resized=0 nets_rerouted=3222
    PASS  faults       11 of 11 items passed        (the hand mutants of the change, each caught by the bench)
    PASS  mutants      2 of 2 items passed          (30 of 30, 20 of 20)
    PASS  gatesim      24 of 24 items passed        (the merge cases on the reference and final netlists)

Every other check passed: lock, design, size, structure, crossings, grid,
antenna, bench, routing, placement, coverage, parasitics, slack, corners,
LVS, macros, power, exceptions, constrained, clocks, SDC, IR and DRC. The
record check had nothing to compare in the recording run; in the
``--release`` run it passed against the rows of section 7.

The project's checks on the ECO layout (``make eco-signoff``):

======================================  ==========================================
Check                                   Result
======================================  ==========================================
Clock targets (make clock-targets)      32 passed or reported, 1 failed: the
                                        utilization, 49.4 %
Floorplan check on the routed layout    8 passed, 1 failed: the utilization
View read-back (make views-check)       13 passed, 0 failed
Four-state reset                        XSTATE PASS on the patched RTL, the
                                        reference and the final netlists
Scan shift (final netlist)              SCAN PASS, 8 chains of 1,082 to 1,083
                                        registers; the cut chain fails as it must
Equivalence of the final netlist        EQUIVALENT to the patched RTL
The committed change                    equals the generated change
======================================  ==========================================

After the runs the clone was made clean again and the ECO's clock target
check ran once more, so that the skew schedule names the commit; its
figures did not change.

5  Figures against release 1.2
==============================

Measured on the ECO layout by sign-off (run of this record) and by the
project's checks, against release 1.2 (R13):

=======================================  =================  ==================  ==================
Target                                   Limit              Release 1.2 (R13)   Release 1.3 (R14)
=======================================  =================  ==================  ==================
Clock network power on the workload      at most 12.5 mW    11.77 mW            11.89 mW
Power on the workload (tt)               at most 74.0 mW    68.96 mW            70.05 mW
Sequential power                         --                 14.02 mW            14.13 mW
Setup slack, worst scene                 0 ns               +0.532 ns           +0.078 ns
Hold slack, worst scene                  0 ns               +0.102 ns           +0.103 ns
clk_core / scan_clk insertion at ss      at most 3.5 ns     3.384 / 3.432 ns    3.403 / 3.451 ns
clk_adc / hclk insertion at ss           at most 3.5 ns     1.430 / 0.889 ns    1.430 / 0.889 ns
Skew outside groups, clk_core            at most 0.6 ns     0.555 ns            0.574 ns
dump_early offsets at ss                 -1.0 +- 0.15 ns    -0.950 to -1.042    -0.959 to -1.052
SRAM capture after clk0                  at most 0.3 ns     -0.009 to +0.085    -0.009 to +0.085
Hold buffers                             under 8 %          1.45 % (1,758)      1.44 % (1,762)
Utilization, routed                      48 +- 1 %          48.8 %              49.4 % (missed)
Die area                                 3.12 to 3.17 mm2   3.123 mm2           3.123 mm2
Static IR drop                           3 %                0.031 %             0.031 %
Electrical (slew, load, fanout)          clean              clean               7 pins over (open)
Views read back                          13 checks          13 passed           13 passed
=======================================  =================  ==================  ==================

Losses and their reasons:

* Setup: the worst path is now the merged-path test, from the monitor's
  sampled delay to the merged finding (+0.078 ns): fourteen bits compared
  across six fingers in one cycle, with its inputs on nets from the fingers
  that detour round the crowded plaza. Release 1.2's worst path, srch_data[29]
  to assign_delay, went from +0.371 to +0.464 ns by the layout's own timer
  (``make eco-paths``), which reads it 0.16 ns below sign-off.
* Power: 1.09 mW more on the workload, the change's 801 cells and its
  repairs' (the merge test runs every cycle, with MERGE_RETIRE at 0 in the
  workload); clock power 0.12 mW more for the 24 new registers.
* Insertion, skew and offsets: the new registers on existing leaves and the
  reroutes round them move clk_core's latest pin by 19 ps.
* Utilization and electrical: section 6, and ``signoff/pending``.

6  What the ECO cost, and the trials
====================================

The trial layouts before this run (same flow, earlier scripts) showed, in
order:

* New cells at their connections' mean places heaped in the plaza's
  north-east corner; detailed routing did not converge (6,793 violations).
  The placer now spreads them over locked base cells to a fill of 0.65, and
  the routes closed.
* Random values missed two differences that only a rare input shows (the
  window marks, ALLOC_EVENTS bits 22 and 23); sign-off's equivalence check
  found them. Every pin of a changed register is now proved by SAT.
* New registers' outputs were named for the change, and equivalence checking
  could not pair them; they now keep the reference's names.
* Chains of 1,079 to 1,102 registers broke the specification's balance; new
  registers now join the shortest chains. Their scan_en came from a chain
  neighbour up to 1.15 mm away (0.95 ns of slew in shift); it now comes from
  the nearest register on the same clock leaf.
* A new register on a clock leaf 1 mm away broke hold at ff by 53 ps; new
  registers now stand among the registers of the leaf nearest to their data.
* Slew on the change's detoured nets: repair on placed wires alone left 131
  pins over; adding repair on global routes and on extracted wires with the
  broken base nets and their drivers freed left 27; a last stage that
  buffers far loads left 7 (this release). Judging that stage at 0.45 ns
  and sizing the change's cells left 52 pins and lost 0.70 ns of setup in
  sign-off's view, and was not kept. The router's extraction reads these
  nets under 0.5 ns where sign-off's reads up to 0.61 ns. (Corrected in
  run record R15, section 3: the router's extraction reads them over the
  limit too, 0.55 to 0.63 ns, and the last stage had no mend for them.)
* Base settings edited for the ECO reran the base stages; the ECO's settings
  now stand in a file of their own. The base, rebuilt from the floorplan
  twice meanwhile, came out byte-identical each time.

7  Record rows
==============

``runs/signoff.csv`` holds the base configuration's rows from this run's
base sign-off (equal to release 1.2's) and the ECO configuration's from its
recording run. The ``--release`` run compared against rows written by a
trial sign-off run of the same ECO layout an hour earlier (its final DEF,
netlist and SPEF have the same checksums as this run's); the recording run
wrote the same fifteen figures.
