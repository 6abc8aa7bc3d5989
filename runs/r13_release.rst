.. ============================================================================
.. r13_release.rst : release 1.2, whole sign-off from a fresh clone
.. ============================================================================

##########################################################
R13  Release 1.2: whole sign-off from a fresh clone
##########################################################

1  Run
======

A fresh clone of commit b33ca4f, with an empty build folder and a copy of
the locked limits beside it, ran ``make signoff SIGNOFF_ARGS=--record`` at 4
threads: synthesis, the flow to the repaired, routed layout, the hand-off
views, the whole sign-off command in both modes at ss, tt and ff, and the
project's checks (clock targets, floorplan check on the routed layout, view
read-back, four-state reset and scan shift simulations). It started at 09:54
UTC on 21 December 2026 and took 3,393 s (57 minutes). The sign-off command
was also run with ``--release`` on the same layout, beside the first run,
from 10:16 to 10:50 UTC.

The run was made at 4 threads, the count of the trials of record R12,
because the layout tools repeat a run exactly only at a fixed thread count.
Synthesis gave the same netlist at 4 threads as release 1.1's run at 8, and
the floorplan, placement and tree-stage DEF are byte-identical to the kept
trial's, so this layout is that trial's.

After the run the clone was made clean again and the clock target check
was run once more, so that the skew schedule names the commit (the first
measurement followed ``--record``, which had changed ``runs/signoff.csv``);
its figures did not change. ``make clock-power``, ``make clock-budget`` and
``make readme-image`` then ran on the same layout.

The CI entry point (``.ci/run``, which calls ``make ci``) ran on another
fresh clone of b33ca4f with an empty home folder and passed its nine steps.

2  Verdicts
===========

The last lines of the two runs::

    SIGNOFF PASS noia_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS noia_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first run's record check had nothing to compare, since ``--record``
wrote the figures (``runs/signoff.csv`` is that run's). The lock check passed
in both runs. The project's checks:

======================================  ==========================================
Check                                   Result
======================================  ==========================================
Clock targets (make clock-targets)      33 passed or reported, 0 failed
Floorplan check on the routed layout    9 passed, 0 failed
View read-back (make views-check)       13 passed, 0 failed
Four-state reset and scan shift         XSTATE PASS on the RTL, synthesized and
                                        placed netlists; SCAN PASS, 8 chains of
                                        1,079 to 1,080 registers; their failing
                                        inputs fail as they must
======================================  ==========================================

The flow's own stage clock reports (6_cts_clocks.rpt and later) still judge
latency against the limit less the 0.3 ns aim and print FAIL for clk_core,
as in every release; the project's check judges the 3.5 ns limit.

3  Figures
==========

The sign-off command's figures, against releases 1.0 and 1.1 (records R09
and R11).

=================================  ============  ============  ============
Figure                             Release 1.0   Release 1.1   Release 1.2
=================================  ============  ============  ============
clock_power_mw                     16.71         11.46         11.77
power_mw                           78.04         68.47         68.96
sequential_power_mw                16.88         13.98         14.02
combinational_power_mw             6.78          5.35          5.48
setup_slack_ns                     +0.706        +0.585        +0.532
hold_slack_ns                      +0.112        +0.122        +0.102
ir_drop_pct                        0.031         0.031         0.031
cell_area_um2                      647,524       628,047       630,107
die_area_um2                       3,154,631     3,123,033     3,123,033
synth_cells                        43,288        42,037        42,037
clock_slew_ps                      --            119.1         102.7
lines / branches (%)               98.4 / 96.1   98.4 / 96.1   98.4 / 96.1
mutants, all / control (%)         100 / 100     100 / 100     100 / 100
=================================  ============  ============  ============

The worst setup path is now the searcher input srch_data[29] to the
allocator's assign_delay register (+0.532 ns): from the east pins it crosses
channel S and the plaza, about 2 mm, through nine slew repeaters. Release
1.1's worst path, the NCO table-phase adder, has +0.545 ns in finger 3
(release 1.1: +0.585 in finger 5): its capture leaf arrives 0.32 ns before
the launch leaf (0.36 in release 1.1), and its data path on the new
placement is 0.09 ns longer. The worst hold end is an AHB write-data input in
the shift mode at ff (+0.102 ns), whose registers take scan_clk through the
new buffer beside the scan_clk pin and the shift pads of the hclk tree;
release 1.1's worst (+0.122 ns) was a combiner path, and the worst
functional hold end at ff is now a finger's data dump register (+0.120 ns).

Clock power by part (``make clock-power`` on this run):

===========================================================  ======  =====  =====
Part                                                          Cells  mW     R11 mW
===========================================================  ======  =====  =====
Ungated tree above the gates                                  175    2.68   2.62
Clock gates (one cell for each of the RTL's 67)               67     0.25   0.22
Subtree roots under the gates                                 68     0.37   0.45
Cells below the roots                                         758    6.33   6.09
Ungated leaves                                                76     1.63   1.62
dump_early taps and pads                                      11     0.20   0.16
Test clock muxes and the tree builder's copies of them        11     0.14   0.12
SRAM clock branches                                           23     0.17   0.17
Clock network                                                 1,189  11.77  11.46
===========================================================  ======  =====  =====

The tree holds 446 clock inverters (clkinv_2 to clkinv_16) beside its
buffers. 85 one-load cells of the ungated tree, mostly clkbuf_1 and
clkbuf_2 that the builder uses to balance branches, take 0.67 mW.

4  Clock targets
================

From the clock target check on the clean clone (excerpt; the whole table is
in the skew schedule)::

    insertion delay clk_core        <= 3.500       ss                 3.384             1.855             1.237  PASS
    insertion delay clk_adc         <= 3.500       ss                 1.430             0.787             0.535  PASS
    insertion delay hclk            <= 3.500       ss                 0.889             0.496             0.333  PASS
    insertion delay scan_clk        <= 3.500       ss                 3.432             1.882             1.254  PASS
    insertion aim clk_core          <= 3.200       -                  3.384             1.855             1.237  aim missed
    skew outside groups clk_core    <= 0.600       ss, ff             0.555             0.319             0.222  PASS
    dump_early finger 0 to 5        -1.00 +- 0.15  ss                -0.950 to -1.042                        PASS
    capture after clk0              <= 0.300       ss, ff    -0.009..+0.085                                  PASS
    hold-buffer area (%)            < 8.0          ss, ff              1.45                                  PASS
    utilization (%)                 48 +- 1        layout              48.8                                  PASS

The latest pin of clk_core is a register of g_deskew[1]'s wrapper in
channel N (rdata[20]), behind its capture gate. ``make clock-budget`` on
this layout gives its path as the test clock mux (0.531 ns, eight loads,
0.135 pF), four cells of the upper levels, two clkbuf_16 of 0.46 and 0.44
ns and two clkinv_16 of 0.27 and 0.25 ns, a leaf buffer, the capture gate
and two levels below it: 3.385 ns in nine cells, 0.158 ns of it wire. The median pin lies at 3.076 ns
(release 1.1: 3.318). The 3.2 ns aim is missed by 0.184 ns. On estimated
wires the same layout reads the latest pin 0.17 ns early and the median
0.07 ns early; the mux's net alone, with its rule of double width, reads 22%
light (``signoff/pending``, clock_estimate).

5  Global routing
=================

.. image:: ../doc/images/congestion_r11.png
   :width: 420

.. image:: ../doc/images/congestion_r13.png
   :width: 420

The pictures (flow/congestion_image.py on the router's congestion report of
the first global route; vertical overflow in orange, horizontal in red) show
release 1.1's layout (record R11) above and this one below, drawn from a
rebuild of this run's route stage that keeps the first route's report (the
route stage rewrites it during its repairs). With channel S at 128.6 um the
horizontal overflow at its west mouth is gone. What remains is vertical, on
met2 in the plaza beside the middle row's west edge, in the combiner's
column, and in the north-west plaza. The first global route overflows the
adjusted capacity by 512 tracks (223 after the repairs; release 1.1: 763 and
637). Detailed routing ends clean, and sign-off's routing check passes. The
item stays open in ``signoff/pending``.

6  Later commits
================

Commit d448e13 moves a capture gate's SRAM clock only with its own gate
(design review V6), prints the farthest gate move and counts the copies
made; commit 88d02c0 changes the channel script's rule (design review V8),
which the flow does not run; and a later commit keeps the route stage's
first congestion report. Rebuilt with them from the tree stage of this run
at 4 threads, the tree-stage DEF, the routed and final DEF and the ss SPEF
are byte-identical to this run's.

7  What was not done
====================

The tree builder's sensitivity to its input (record R12, section 7) was not
cured: the kept structure was judged on one placement, and the same code on
release 1.1's placement routed 0.5 ns later. The layout was not built
on a second placer seed. The trunk's repeater stage stays at 400 um, below
the 775 um that record R12, section 5 finds fastest, because with the clock
pins level with the root the trunk has none and only far taps use it. No
ECO on the routed database was needed.
