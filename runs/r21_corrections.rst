.. ============================================================================
.. r21_corrections.rst : corrections of four RTL defects, release 1.3.2
.. ============================================================================

#####################################################################
R21  Corrections of four RTL defects: release 1.3.2, noia_rake8 trial
#####################################################################

1  Defects and corrections
==========================

Four defects were found at the ports of release 1.3.1's patched RTL and of
noia_rake8's. Their corrections are one patch after release 1.3's
(``eco/corrections.patch``), applied to the ECO's and the derivative's RTL
copies; ``rtl/`` stays release 1.2's. Design review rows C1 to C4 give the
failing cases.

==========================================  ================================================
Defect                                      Correction
==========================================  ================================================
A stall within the stated limit loses a     A due symbol without room waits up to 63 cycles
symbol: the combiner dropped a symbol at    for it (``room_wait``) and is dropped only then
its due instant while the words of the      (specification, section 3.9)
oldest one were still in production
An ADC reset can make the sample FIFO       The read side keeps a clk_core reset synchronizer
broadcast a stale word: the write side's    of the write side's reset (``write_running``),
reset clears write_gray in one step, and    cleared asynchronously by it; while it is low the
nothing orders that against the flush       read side neither pops nor holds a pointer other
                                            than 0 (section 3.2)
The engine's 100-cycle assertion fires at   The bound is 9 x NUM_FINGERS + 14 cycles (sections
ten fingers (103 cycles measured)           3.7 and 12.2)
The engine's assertion fires in shift       Every functional assertion is off while test_mode
                                            is 1 (section 8)
==========================================  ================================================

The engine's service was measured with every finger dumping in one cycle
and with dumps once a symbol at random phases: the last finger's slot valid
bit came 9 x NUM_FINGERS + 13 cycles after its dump at six, eight and ten
fingers (67, 85, 103), never later. In shift the engine does not stall:
scan_en opens every clock gate, the RTL has no scan muxes, so the engine's
operand bank reloads in every cycle, finger f's write goes out labelled
f + 1, and finger 0's slot valid bit is never set.

2  Tests
========

Each correction has a run that fails on the RTL before it and passes after
it, at six, eight and ten fingers where the case allows (``make stall-sim``,
``fifo-sim``, ``bound-sim`` and their ``-bad`` forms, all in CI). The locked
benches cannot take them, so the stall and FIFO benches are new, and the
bound and shift runs are new runs of the release 1.3 bench with a new case
(``bound``, generated at six, eight and ten fingers).

Stall bench (``tests/stall``): stalls of floor(8 / E) x 320 - 8 cycles from
every cycle of a symbol's production for E = 4, 3, 2 and 1, and 312-cycle
stalls with one symbol waiting at E = 4. Before the correction 181 of 282
trials at six fingers lost a symbol (``E 4 phase 8 stall 632: 1 symbols
missing, SYMBOL_DROP_COUNT 1``); after it none did. Its search mode
(``make stall-limits``) gives the longest stall without loss at the worst
phase:

===========================  ==========  =====================  =====================  =====================
Codes E                      Stated      6 fingers              8 fingers              10 fingers
===========================  ==========  =====================  =====================  =====================
4                            632         669 (606 before)       662 (599 before)       654 (591 before)
4, one symbol waiting        312         343 (281 before)       335 (272 before)       327 (264 before)
3                            632         688 (624 before)       684 (622 before)       684 (621 before)
2                            1,272       1,321 (1,258 before)   1,318 (1,254 before)   1,313 (1,251 before)
1                            2,552       2,608 (2,544 before)   2,606 (2,543 before)   2,602 (2,540 before)
===========================  ==========  =====================  =====================  =====================

The stated figures of the interface's section 4.2 hold with 15 cycles or
more to spare. The reference model takes the same rule, and both case sets
regenerate byte-identically, backpressure included: its stalls end before a
symbol finds no room or long after the wait, so that case does not tell the
two rules apart (the stall bench does).

Sample FIFO bench (``tests/sample_fifo``): clock and reset block, FIFO and
timeline as the top connects them, rst_adc_n asserted alone at 40 phases,
the running synchronizer's input 0, 3, 6, 9 and 12 ns late. Failing trials
of 40:

=========  ==============================  ===========
Delay      Before (older / reset words)    After
=========  ==============================  ===========
0 ns       1 (0 / 1)                       0
3 ns       5 (3 / 2)                       0
6 ns       9 (7 / 2)                       0
9 ns       14 (12 / 2)                     0
12 ns      18 (16 / 2)                     0
=========  ==============================  ===========

A reset word is a sample written while the write side was in reset (the
storage keeps writing slot 0) and popped before the flush; the correction
removes that too. Metastability is not simulated; the delay stands in for
it. Not covered: resets shorter than a clk_core cycle, rst_core_n alone,
netlist runs. A weakness remains by reasoning (specification, sections 2.3
and 3.2): write_running falls asynchronously into the pop, so a reset inside
the read side's capture window can split that edge's pop between the
broadcast and the timeline.

Bound and shift runs: at ten fingers the RTL before the correction stops
with ``finger 9 not served within 100 cycles``; in shift, at six, eight and
ten fingers, with ``finger 0 not served within 100 cycles``. After it all
pass. Only the engine's assertion was seen to fire in shift; the test-mode
gate of the other assertions was not seen to fail.

3  Layouts
==========

The block: the ECO on release 1.2's routed layout, redone with the
corrected change (``eco/corrected.change``: 32 new registers, 950 cells
added, 200 removed, 107 pins reconnected). The base rebuilt byte-identically
(final DEF b1edec29ef4a6d67). noia_rake8: ``make rake8`` from the RTL. Five
faults of the flow showed on the way and were mended at their cause:

========================================  ============================================  ==========================================
Seen                                      Cause                                         Mend
========================================  ============================================  ==========================================
noia_rake8's route stage stopped on its   The register bridge's read path, request      The level starts detailed routing down to
setup floor (-0.12 ns) at global route    address to read_data through the register     -0.3 ns; the routed repair stage repairs
                                          mux, a datapath-only crossing bound           setup on extracted wires
noia_rake8's repair stage stopped on a    A slow gate-enable net's far loads were       The gates are released for the insertion
buffer insertion (RSZ-3006)               clock gates kept by hand                      and kept again
A fresh build of noia_rake8 synthesized   Its synthesis constraints source the flow's,  The synthesis stage counts the flow's
another netlist than the trial build      which the stage's inputs did not count, so    constraints too
                                          the trial kept a netlist from before the
                                          write-reset bound
ECO trial: register clock slew 0.157 ns   Six new registers on one leaf of 14 sinks,    A leaf takes at most two new registers
at tt (limit 0.150), 20 pins              whose driver the frozen tree keeps
ECO trial: two scan_en buffer inputs at   The last repair stage's report left out the   It frees them as the routed repair stage
0.532 ns at ss                            nets of case-analysis ports                   does
ECO trial: the final netlist's            The change generator held test_mode at 0 and  Its proofs hold only scan_en at 0
equivalence with the RTL inconclusive     took the inverted test_mode net as the new
                                          synchronizer's constant 1, which capture
                                          reads
========================================  ============================================  ==========================================

The ECO's three trial layouts were signed off or measured in part and are
not released. The write side's reset into
the new synchronizer is bounded like the other crossings (the bound matches
nothing in release 1.2, whose layout is unchanged), and the ECO's and
noia_rake8's configurations list it as a reset crossing. The ECO's
removed-cell goal is the change's 200 cells, and its added-cell goal twice
the change (1,900).

4  Sign-off
===========

Release 1.3.2: ``make eco`` in the main checkout at commit 49ba0a4, then
``make eco-signoff SIGNOFF_ARGS=--record THREADS=6`` with the locked limits
beside it::

    SIGNOFF FAIL noia_rake_eco (not signed off): 31 passed; failed: goals; not applicable: levels, record

goals failed on nets_rerouted alone, 4,144 against the ECO's own 3,600
(about 6 % of the block's nets, set from release 1.3's trials), which is now
a pending row. Everything else passes: lock, frozen 6 of 6 (no base cell
sized, 151 shifted by the router's legalization), rebuilt, equiv and rtl,
crossings, setup +0.228 ns at ss, hold +0.103 ns, power 70.21 mW, clock
network 11.92 mW, register clock slew 0.115 ns at tt, DRC, LVS, antenna,
IR, coverage 98.4 / 96.2 %, mutants 30 of 30 and 20 of 20, faults 15 of 15.
The project's checks: clock targets pass but for the routed utilization,
49.6 % (pending since release 1.3): clk_core 3.424 ns and scan_clk 3.472 ns
at ss, skew 0.596 ns, the six groups -0.962 to -1.055 ns, SRAM capture at
most 0.085 ns, hold buffers 1.43 %. Floorplan check 8 of 9 (the utilization), view read-back 13 of 13, XSTATE
PASS three times, SCAN PASS (8 chains of 1,083 to 1,084 registers, the cut
chain failing as it must), the final netlist equivalent to the RTL, and the
committed change equal to the generated one.

The --release runs were not made this time.

noia_rake8, trial layout. Its synthesis had kept the netlist of commit
df33e4d's constraints, from before the write-reset bound, because the
synthesis stage did not count the flow's constraints that the derivative's
source; every later stage ran on the committed flow, the route stage at a
floor of -0.2 ns (it read -0.158 ns). ``make rake8-signoff
SIGNOFF_ARGS=--record THREADS=6`` in the main checkout::

    SIGNOFF OPEN noia_rake8 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

goals open on power 99.59 mW (90.6) and clock share 0.227 (0.18); setup
+0.151 ns, hold +0.116 ns, clock network 22.61 mW, slew and capacitance
clean. The project's checks: clk_core 4.617 ns and scan_clk 4.744 ns at ss
(3.5), skew 0.552 ns (within 0.6, against release 2.1's 0.754), seven
dump_early groups on plan and finger 6's at -1.278 ns, SRAM capture at most
0.086 ns, hold buffers 1.23 %, utilization 48.0 %, floorplan 9 of 9, views
13 of 13, XSTATE PASS three times, SCAN PASS, spare list 800 of 800. The
layout is not a release, since no single commit rebuilds it; its rows of
``runs/signoff.csv`` and its skew schedule were taken back to release
2.1's.

noia_rake8, fresh build of commit 28d8cd6 (``make rake8 THREADS=4`` in a
fresh clone): the synthesis stage, which now counts the flow's constraints,
gave another netlist; the route stage read -0.704 ns on the first global
routes and -0.238 ns after its repairs (worst path the register bridge's
read path, request_address to read_data, and a finger's position counter),
routed with the floor of -0.3 ns (-0.184 ns on its detailed routes), and the
repair stage stopped: its first slow-net pass found 122 nets over 0.45 ns at
ss, routed 79 of them again as detours and sized 41 drivers, the router
left 567 violations after six calls (148 met2 shorts among them), and the
extraction stopped (RCX-0577). No layout of the corrected RTL is released;
the detours and the congestion behind them are the next work.

5  Rebuilds
===========

The base layout rebuilt byte-identically from an empty build folder in a
fresh clone of commit 4dcb261 (final DEF b1edec29ef4a6d67), and again, the
same, after the constraints gained the write-reset bound. The ECO that was
signed off was built in the main checkout at commit 49ba0a4 with ``make eco
THREADS=4``, every ECO stage from placement on run anew after the change
was regenerated (final DEF 87a1800f1fcce9f8); a fresh-clone rebuild of it
was not run. The trial before it (commit d3d3b80) rebuilt in a fresh clone
from its base at 4 threads to the same final DEF, netlist and ss SPEF
(4f519518674df1bb). CI (.ci/run, empty HOME) passed 17 of 17 on fresh
clones of commits ecea5b3, 28d8cd6 and 9e1d946; the commits after 28d8cd6
change documents, records, pictures, the pending list and
``runs/signoff.csv`` only.
