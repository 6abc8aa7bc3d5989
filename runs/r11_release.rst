.. ============================================================================
.. r11_release.rst : release 1.1, whole sign-off from a fresh clone
.. ============================================================================

##########################################################
R11  Release 1.1: whole sign-off from a fresh clone
##########################################################

1  Run
======

A fresh clone of commit 29784f0, with an empty build folder and a copy of
the locked limits beside it, ran ``make signoff SIGNOFF_ARGS=--record`` at 8
threads: synthesis, the flow to the repaired, routed layout, the hand-off
views, the whole sign-off command in both modes at ss, tt and ff, and the
project's checks (clock targets, floorplan check on the routed layout, view
read-back, four-state reset and scan shift simulations). It started at 06:28
UTC on 21 December 2026 and took 2,902 s (48 minutes). The sign-off command
was also run with ``--release`` on the same layout, beside the first run, for
1,778 s.

The clock target check was run a second time on the same layout once the
clone was clean again, so that the skew schedule names the commit: the first
measurement followed the sign-off command, whose ``--record`` had changed
``runs/signoff.csv`` in the clone. Its figures did not change.
``make clock-power`` then broke the run's clock power down by part, and
``make readme-image`` drew the README's picture, on the same layout.

The CI entry point (``.ci/run``, which calls ``make ci``) ran on another
fresh clone of 29784f0 with an empty home folder and passed its nine steps.

The layout is byte-identical (final DEF and tree-stage DEF) to the last
routed trial of record R10, which was built from the working tree before
commit 29784f0 moved one command of the tree stage (the creation of the
trunk's routing rule) ahead of its loop.

2  Verdicts
===========

The last lines of the two runs::

    SIGNOFF PASS noia_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS noia_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first run's record check had nothing to compare, since ``--record``
wrote the figures (``runs/signoff.csv`` is that run's). The lock check passed
in both runs, with the locked goals on clock power (at most 12.5 mW) and
power (at most 74.0 mW). The project's checks:

======================================  ==========================================
Check                                   Result
======================================  ==========================================
Clock targets (make clock-targets)      31 passed or reported, 2 failed: the
                                        insertion delays of clk_core and scan_clk
Floorplan check on the routed layout    9 passed, 0 failed
View read-back (make views-check)       13 passed, 0 failed
Four-state reset and scan shift         XSTATE PASS on the RTL, synthesized and
                                        placed netlists; SCAN PASS, 8 chains of
                                        1,079 to 1,080 registers; their failing
                                        inputs fail as they must
======================================  ==========================================

3  Figures
==========

The sign-off command's figures, against release 1.0 (record R09).

=================================  ==============  ==============
Figure                             Release 1.0     Release 1.1
=================================  ==============  ==============
clock_power_mw                     16.71           11.46
power_mw                           78.04           68.47
sequential_power_mw                16.88           13.98
combinational_power_mw             6.78            5.35
setup_slack_ns                     +0.706          +0.585
hold_slack_ns                      +0.112          +0.122
ir_drop_pct                        0.031           0.031
cell_area_um2                      647,524         628,047
die_area_um2                       3,154,631       3,123,033
synth_cells                        43,288          42,037
clock_slew_ps                      --              119.1
lines / branches (%)               98.4 / 96.1     98.4 / 96.1
mutants, all / control (%)         100 / 100       100 / 100
=================================  ==============  ==============

The setup loss of 0.121 ns is on the same path as release 1.0's worst, the
NCO's table-phase adder in a finger (nco_freq to table_phase, ten full adders
of 0.9 ns each at ss): in finger 5 the capture register's leaf of the finger
clock's subtree arrives 0.36 ns before the launch register's (3.04 against
3.40 ns at ss), after 0.29 ns of reconvergence pessimism is given back. The
data path did not change. Hold gained 10 ps.

Clock power by part (``make clock-power`` on this run; record R10, section 2
gives release 1.0's):

===========================================================  ======  =====
Part                                                          Cells  mW
===========================================================  ======  =====
Ungated tree above the gates                                  83     2.62
Clock gates (one cell for each of the RTL's 67)               67     0.22
Subtree roots under the gates                                 72     0.45
Buffers below the roots                                       634    6.09
Ungated leaves                                                97     1.62
dump_early taps and pads                                      12     0.16
Test clock muxes and the tree builder's copies of them        11     0.12
SRAM clock branches                                           24     0.17
Clock network                                                 1,000  11.46
===========================================================  ======  =====

The finger clock's subtrees take 5.71 mW (duty 0.952, 2,376 registers), the
despreaders' prompt and tracking clocks 0.35 and 0.14 mW at a duty of 0.191.

4  Clock targets
================

From the clock target check on the clean clone (excerpt; the whole table is
in the skew schedule)::

    insertion delay clk_core        <= 3.500       ss                 3.557             1.961             1.289  FAIL
    insertion delay clk_adc         <= 3.500       ss                 2.150             1.168             0.775  PASS
    insertion delay hclk            <= 3.500       ss                 0.930             0.518             0.348  PASS
    insertion delay scan_clk        <= 3.500       ss                 3.639             2.007             1.320  FAIL
    skew outside groups clk_core    <= 0.600       ss, ff             0.533             0.325             0.207  PASS
    dump_early finger 0 to 5        -1.00 +- 0.15  ss                -0.925 to -0.974                        PASS
    capture after clk0              <= 0.300       ss, ff    -0.275..+0.083                                  PASS
    hold-buffer area (%)            < 8.0          ss, ff              1.76                                  PASS
    utilization (%)                 48 +- 1        layout              48.6                                  PASS

The latest pin of clk_core is a register of the wrapper of g_deskew[1] at
the east end of channel N (read_return), and scan_clk in shift reaches the
same pin through clk_core's mux. Both lie over the 3.5 ns limit, which
release 1.0 met by 27 ps with 1,103 gate copies; the structures tried and
why they land where they do are in record R10, section 5. Both items are in
``signoff/pending``.

5  Global routing
=================

.. image:: ../doc/images/congestion_r09.png
   :width: 420

.. image:: ../doc/images/congestion_r11.png
   :width: 420

The pictures (flow/congestion_image.py on the router's congestion report of
the first global route; vertical overflow in orange, horizontal in red) show
release 1.0's layout (record R09) above and this one below. In release 1.0
the vertical overflow packs at the east edge of the plaza beside the middle
SRAM row, in the combiner's column; with the combiner's cells padded it
spreads into a band across the plaza at the same height, below channel N's
mouth, and the horizontal overflow in the west part of channel S, which the
smaller outline made 6.9 um lower, grows. The first global route overflows
the adjusted capacity by 763 tracks (637 after the repairs; release 1.0: 545
and 489). Detailed routing ends clean, and sign-off's
routing check passes. The item stays open in ``signoff/pending``.

6  Views
========

The hand-off views were written with each gate input timed alone, and the
view check passed at all three corners (13 of 13), where release 1.0 failed
on srch_valid's hold arcs at ss and tt.

7  Later commits
================

Commit b8392da merges two walks of the clock procedures into one, and
commit 04a4d0e takes the clock pin names of the clock settings from the
floorplan settings and drops a repeated command of the tree stage. Rebuilt
with each from the tree stage in the working folder at 8 threads, the
tree-stage DEF, the final DEF and the ss SPEF are byte-identical to this
run's.

8  What was not done
====================

The tree builder's sensitivity to its input (record R10) was not cured; the
layout was not built on a second placer seed. No ECO on the routed database
was needed for timing or electrical limits beyond the flow's own routed
repairs.
