.. ============================================================================
.. r23_second_corrections.rst : second corrections, releases 1.3.3 and 2.3
.. ============================================================================

######################################################################
R23  Second corrections: release 1.3.3 and noia_rake8 release 2.3
######################################################################

Two defects were left by the corrections of run record R21, at every finger
count that the requirements accept. Their corrections are a third patch
(``eco/second_corrections.patch``) after release 1.3's and release 1.3.2's,
applied to the ECO's and the derivative's RTL copies; ``rtl/`` stays release
1.2's. Both levels were laid out once more: the ECO on release 1.2's layout
with every correction (release 1.3.3), and noia_rake8 from its RTL (release
2.3). Design review rows C6 and C7 give the failing cases.

1  Defects and corrections
==========================

The table below sets each defect against its correction.

==========================================  ================================================
Defect                                      Correction
==========================================  ================================================
The write side's reset reached the pop      The read side takes that reset as a level
asynchronously through release 1.3.2's      through a two-flop synchronizer and a release
guard (write_running), so a reset between   register, so the pop depends on clk_core
the capture instants of the timeline's and  registers alone. The write side keeps its
the read side's registers split one pop:    pointer at the reset's assertion and clears
the timeline stepped and no sample was      the Gray pointer, now the only pointer
broadcast (a value skipped)                 register, at the reset's third clk_adc edge,
                                            61 to 92 ns after the assertion, after
                                            write_running has fallen (49 ns at most)
The engine's bound assertion fired after    ``checks_off``, test_mode or a register that
test, before the resets, because the gate   test_mode sets at a clk_core edge and the core
of the assertions ended with test_mode      reset clears, keeps every functional assertion
                                            off until the core reset after test has acted;
                                            only assertions read it, so synthesis removes it
==========================================  ================================================

The FIFO's ordering rests on the crossing bound of 12.207 ns and on the
100 ns minimum width of the reset pins (interface, section 7.5). The guard
falls at the latest three clk_core edges after the reset reaches it (49 ns
after the assertion), the cleared pointer leaves its synchronizer 73 ns
after the assertion at the earliest, and the guard rises at least 15 ns
after the cleared pointer has crossed. In a zero-delay simulation the guard
falls at the flush's edge, as the reference model's flush does, so the
model and every case set are unchanged.

2  Tests
========

Each test fails on release 1.3.2's RTL (release 1.3's patch and the first
corrections) and passes on the corrected RTL.

=============================================  ==========================================  ==========================
Run                                            Release 1.3.2's RTL                         Corrected RTL
=============================================  ==========================================  ==========================
``fifo-skew-sim``: read side's clock 0, 100,   0, 5, 10 and 20 of 25 trials fail (35       100 of 100 trials pass
200 and 400 ps after the timeline's,           values skipped, each where the fall is
rst_adc_n 10 to 490 ps before a pop edge       shorter than the skew): "sample 2933 has
                                               timeline 64 after 62, the first after the
                                               break"
``late_reset`` at six fingers                  "finger 0 not served within 68 cycles",     BENCH PASS
                                               0.398 us after test
``late_reset`` at eight fingers                "within 86 cycles", 0.618 us after test     BENCH PASS
``late_reset`` at ten fingers                  "within 104 cycles", 0.844 us after test    BENCH PASS
=============================================  ==========================================  ==========================

The bench counts its shift cycles on rising scan_clk edges, and its test
exit gives the clock mux one early clk_core edge at six and eight fingers,
which the integration notes allow while the state is of no further use
(section 7.3). The existing runs keep their
results: ``fifo-sim`` (200 trials), ``bound-sim`` (bound and shift_pending,
whose loads now shift exactly 120 cycles each instead of 120, 121 and 121),
``stall-sim`` at six, eight and ten fingers, and their ``-bad`` forms. The
four-state reset run passes on the corrected RTL, whose write pointer has no
reset and is cleared within the reset pulse.

3  Layouts
==========

The block. The change is regenerated from the corrected reference netlist
(``eco/second_corrected.change``): 965 cells added (35 registers, three of
them new to this change), 242 removed, 307 pins reconnected, 6,993 um2 added
and 1,809 um2 removed. The write address is now decoded from the Gray
pointer, so the 192 FIFO word registers take new enables, and the four
write_gray registers lose their reset: the change generator stopped there
("base has pin RESET_B that the reference's sky130_fd_sc_hd__dfxtp_1
lacks") and now ties such a pin to its inactive level. The base rebuilt
byte-identically (final DEF of release 1.2) with the edited constraints.

The first ECO layout (run R23T) read -0.092 ns at ss on the merged-path
test, ``u_allocator.monitor_delay[8]`` to ``monitor_merged``, after the fix
stage: the route stage had left +0.03 ns, and the fix stage's slew passes
put two far-load buffers (0.66 ns) on the path. The fix stage now repairs
setup on extracted wires where its passes leave it failing, on the change's
and the repairs' cells alone; it sized cells and left +0.078 ns. Its
record run then gave::

    SIGNOFF FAIL noia_rake_eco (not signed off): 29 passed; failed: gatesim, antenna, goals; not applicable: levels, record

* gatesim: the registers run on the final netlist stopped on "scan chains
  of 1083 to 1085 registers, not balanced to within one". The placement
  stage stitches each new register into the shortest chain that holds a
  register of its own clock tree, in name order; the change's two clk_adc
  registers (the write side's reset history) can only go to chain 7, which
  the clk_core registers before them had already filled. Registers whose
  tree fewer chains hold are now stitched first: 1,083 to 1,084.
* antenna: two scan links broke their ratios, net79854 on met3 at
  ``monitor_merged``'s SCD (556.68 against 400) and net80867 on met4 at
  ``merge_retire``'s SCD (3,706.26 against 3,312.80), after the fix stage
  had sized a register and legalization moved it 69 um. The fix stage now
  checks the antennas after its passes and repairs and routes them where a
  net breaks a rule.
* goals: cells_added 1,959 against 1,900 and nets_rerouted 4,303 against
  3,600 (a pending row).

The second layout (run R23) is release 1.3.3's: the repair on placed wires
added 980 cells and that on global routes 39, the fix stage's passes left
-0.071 ns and its setup repair +0.070 ns by sizing, with 17 buffers, 9 cells
sized and 3 detours, and no antenna net after the passes; the chains hold
1,083 to 1,084 registers.

The ECO reroutes about 4,160 nets by the project's count of changed wires
(release 1.3.2: about 4,170; the first layout about 4,330): 1,895 new nets
(the change's and the repair cells'), 242 removed, 602 base nets whose pins
the change moves, 268 nets of the 142 base cells that the route stage's
repair on extracted wires shifted, and about 1,150 base nets with unchanged
pins and places, rerouted around the change. The
route stage's incremental global route reported that the 2,206 nets of its
session left 2,304 tracks of overflow, and it then rerouted them together
with the nets around the congestion. A trial on the first layout that let the incremental sessions
end with congestion (``-allow_congestion``) gave a byte-identical layout.
The router's own functional ECO command, which keeps the cells and wires
that still serve, was not tried.

noia_rake8 (run R23D): ``make rake8 THREADS=4`` from the corrected RTL in a fresh
build folder, without changes to the flow.

The table below compares the three releases on the same flow and the same
checks (clock target check and sign-off's power check).

===================================  =================  =================  =================
Figure                               Release 2.1        Release 2.2        Release 2.3
===================================  =================  =================  =================
clk_core latest register at ss       4.675 ns           4.776 ns           4.576 ns
scan_clk latest register at ss       5.207 ns           4.961 ns           4.729 ns
Skew outside groups, clk_core        0.754 ns           0.714 ns           0.6003 ns
dump_early groups at ss              on plan            on plan            -0.917 to -1.053 ns
Setup slack at sign-off              +0.105 ns          +0.553 ns          +0.290 ns
Clock network at tt                  23.27 mW           21.40 mW           25.23 mW
Power on the workload at tt          99.85 mW           97.66 mW           101.92 mW
Cell area at sign-off                850,681 um2        825,553 um2        844,231 um2
Utilization                          48.6 %             47.2 %             48.3 %
===================================  =================  =================  =================

The insertion limit's new figure comes with no change of flow: the tree
builder, on release 2.3's placement, made a shallower but heavier tree.
By component (``make rake8-clock-power``), its ungated upper levels take
7.80 mW (release 2.2: 6.14), the doubled upper cells 2.48 mW (2.12), the
late-leaf taps 1.15 mW (0.74) and the region copies of the gates 2.00 mW
(1.88); the register clock pins (2.43 mW) and the leaf wire (2.32 mW) are
as before. The 3.83 mW more of the clock network is nearly all of the 4.26
mW more power. The skew, 0.6003 ns from 3.976 to 4.576 ns, misses its limit
by 0.3 ps.

4  Sign-off
===========

noia_rake8 release 2.3: ``make rake8-signoff SIGNOFF_ARGS=--record
THREADS=8`` in the main checkout at commit 9f3b8ae, with the locked limits
beside it::

    SIGNOFF OPEN noia_rake8 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

goals open on power 101.92 mW (90.6) and clock share 0.248 (0.18); setup
+0.290 ns, hold +0.118 ns, coverage 98.4 / 96.3 %, mutants 30 of 30 and 20
of 20, faults 18 of 18, DRC, LVS, antenna and IR pass. The project's checks:
floorplan 9 of 9 (utilization 48.3 %), views 13 of 13, XSTATE PASS three
times, SCAN PASS (8 chains of 1,357 to 1,358 registers, the cut chain failing
as it must), spare list 808 of 808; the clock targets fail on the insertion
and skew figures above, with every dump_early group on plan, SRAM capture at
most 0.092 ns and hold buffers 1.36 %. A first record run at commit f99a939
gave SIGNOFF FAIL: the RTL reader of the mutant and RTL checks refused the
first form of ``checks_off``, a register with an asynchronous set from
test_mode beside its reset ("simple if-else pattern expected in modeling an
asynchronous load"); commit 9f3b8ae makes it test_mode or a register that
test_mode sets at a clk_core edge, and the synthesized netlists of both
levels stayed byte-identical.

Release 1.3.3: ``make eco-signoff SIGNOFF_ARGS=--record THREADS=8`` in
the main checkout at commit cb36e10 (the second layout), with the locked
limits beside it::

    SIGNOFF OPEN noia_rake_eco (not signed off): 31 passed; open: goals; not applicable: levels, record

goals open on nets_rerouted alone, 4,139 against 3,600 (cells added 1,889
against 1,900, removed 242 against the change's 242, moved 142, resized 1).
Everything else passes: lock, frozen 6 of 6, rebuilt, equiv and rtl,
crossings (the write-reset crossing now a synchronizer), setup +0.277 ns at
ss, hold +0.103 ns, power 70.12 mW, clock network 11.91 mW, register clock
slew 0.115 ns at tt, DRC, LVS, antenna, IR, gate-level runs 24 of 24,
coverage 98.4 / 96.3 %, mutants 30 of 30 and 20 of 20, faults 15 of 15. The
project's checks: clock targets pass but for the routed utilization (49.6
%): clk_core 3.399 ns and scan_clk 3.447 ns at ss, skew 0.570 ns, the six
groups -0.960 to -1.052 ns, SRAM capture -0.009 to +0.085 ns, hold buffers
1.43 %. Floorplan check 8 of 9 (the utilization), view read-back 13 of 13,
XSTATE PASS three times, SCAN PASS (8 chains of 1,083 to 1,084 registers,
the cut chain failing as it must), and the committed change equal to the
generated one. The equivalence check of the final netlist against the RTL
ended undecided (exit 2) on unmatched registers: the four base registers
``u_sample_fifo.write_pointer[3:0]`` stay in the layout, with their
increment logic and their scan links (one feeds chain 7's lockup latch),
because the change generator removes no register, and the checker's job
pairs registers one to one. A job with registers without readers taken as
spare was refused: that key wants free registers and a reset.

No ``--release`` run was made of either level this time.

5  Rebuilds and open items
==========================

A fresh clone of commit 2a8b8be, with an empty build folder, rebuilt both
releases: ``make rake8 THREADS=4`` gave noia_rake8's final DEF (sha256
db12cbdf84fd7e01) and netlists equal to release 2.3's, and ``make eco
THREADS=4`` gave release 1.2's final DEF (b1edec29ef4a6d67) and the ECO's
final DEF (d388300ff6c0e648) and netlist equal to release 1.3.3's. CI
(``.ci/run`` with an empty HOME) passed 17 of 17 steps on fresh clones of
commits 73cc356 and 82e9ee8.

Open, and what was not run:

* The ECO's own goal of rerouted nets (4,139 against 3,600) and the routed
  utilization (49.6 %) stay pending rows; the first had one trial here
  (section 3), with no effect.
* The project's equivalence check of the ECO's final netlist is undecided
  (section 4); removing registers that the change leaves without readers,
  with their scan links bridged, was not tried.
* noia_rake8: the insertion limit, the skew limit (by 0.3 ps) and the power
  goals stay open; release 2.3's tree is heavier than release 2.2's on the
  same flow.
* The FIFO's ordering at an ADC reset rests on the reset's minimum width of
  100 ns; a shorter pulse was not simulated, and the benches' paths are
  ideal, with the skew bench's launch into the late clock delayed by 0.7
  ns.
* The gate of the assertions other than the engine's was not seen to fail;
  only the engine's fires in the late_reset run.
* The sample FIFO skew bench repeats the FIFO bench's clocks, wiring and
  broadcast checks (``duplicates``); they were left as two files.
