.. ============================================================================
.. r17_derivative_first_pass.rst : noia_rake8 first full pass and RTL freeze
.. ============================================================================

###############################################################
R17  Derivative noia_rake8: first full pass and RTL freeze
###############################################################

1  Runs
=======

The first full pass built candidate (b) with record R16's trial 11 settings
from commit fad0cee (``make rake8 THREADS=4``, then ``make rake8-signoff``'s
steps: ``signoff run signoff/noia_rake8.toml -j 8 --record`` and the project's
checks) on the outline of the plan's estimate (0.76 mm2 of routed cell area:
core 2,324.84 x 1,661.92 um, die 2,345.08 x 1,683.68 um). Its routed cell area
set the outline of the RTL freeze (section 5), and the layout on that outline
(commit be807c8, ``make rake8 THREADS=4`` from an empty build folder) was
routed and signed off the same way (section 6). The flow takes about 25
minutes from synthesis to the views at 4 threads; sign-off took about 45
minutes at 8 jobs, most of it in DRC. Builds from commit 5688ccb, whose
synthesis constraints had lost their clocks (synthesis built for area,
44,413 cells; fixed in be807c8), were discarded; two builds from be807c8
gave the same final DEF.

2  Flow
=======

The route stage's global routes overflowed the adjusted capacity by 7,695
tracks after its repairs, with no gcell edge short of real tracks, and setup
slack was -0.383 ns on them, under the block's floor of -0.12 ns; the level
routes at a floor of -1.0 ns for this pass (flow/noia_rake8_settings.tcl).
Detailed routing then ended with no router marker and one wiring fault (a
loop), and three antenna nets that the diodes did not clear. The stage reports
below are on the flow's own extraction at ss and ff.

=================================  ==================  ==================
Figure                             First pass          Freeze outline
=================================  ==================  ==================
Routed standard-cell area, taps    866,672 um2         849,925 um2
Utilization, routed                54.6 %              47.0 %
Setup WNS at ss (flow)             +0.216 ns           +0.007 ns
Hold WNS at ff (flow)              +0.105 ns           +0.125 ns
Hold buffers                       3,725, 2.70 %       3,106, 2.23 %
First global route, overflow       4,791 tracks        2,578 tracks
Placed WNS at ss                   +0.530 ns           +0.398 ns
=================================  ==================  ==================

3  Sign-off of the first pass
=============================

``signoff run`` gave SIGNOFF FAIL for noia_rake8: 25 checks passed and 5
failed (antenna, drc, clocks, electrical, goals); frozen, rebuilt, levels
and record were not applicable. Every timing scene passed (slack 42 of 42,
setup +0.373 ns, hold +0.104 ns), and so did the grid with the turned SRAMs,
IR drop, LVS, routing, gate-level simulation, equivalence with the RTL,
coverage and mutants. The failing items, as the command printed them:

::

    FAIL  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 29 pins over; worst
        g_finger[1].u_finger.u_finger_gate.u_cell/SCE 0.885 ns (at most 0.5),
        load_slew96245/X 0.8386 ns (at most 0.5)
    FAIL  antenna      0 of 1 items passed
        fail nets: 3 nets break an antenna rule: net75983 on via4 at
        g_deskew[7].u_deskew_ram.u_sram/addr1[0] (ratio 10.67, at most 6.00),
        net76059 ... /clk1, net76068 ... /addr1[1]
    FAIL  clocks       14 of 16 items passed
        fail slew/func/tt_025C_1v80: 168.44 ps (at most 150),
        u_register_file.lock_threshold[10]$_DFFE_PP0P_/CLK; 3 of 10854 pins over
    FAIL  drc          3 of 4 items passed
        fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um'
        at (1864.03, 1070.23) in noia_rake
    FAIL  goals        2 of 3 items passed
        fail clock_power_share: 0.19285 (at most 0.18)

The slew misses lie on the scan-enable tree into finger 1's clock gate and
on long repair chains in the band; the three antenna nets tie port 1 of the
last SRAM (addr1 and clk1) across its 34 um strip to the core edge. The
clock slew miss is one register file leaf at tt. The DRC marker is one mcon
in the band. The clock-power share follows from the trees of section 4.

4  Project checks of the first pass
===================================

The clock target check (``make rake8-clock-targets``, routed and extracted)
passed or reported 33 items and failed 6. The table lists the targets.

=====================================  ==============  ====================  =======
Target                                 Limit           ss (tt, ff)           Verdict
=====================================  ==============  ====================  =======
Insertion clk_core                     3.5 ns          4.857 (2.652, 1.759)  FAIL
Insertion scan_clk (shift)             3.5 ns          4.901 (2.677, 1.776)  FAIL
Insertion clk_adc / hclk               3.5 ns          2.455 / 1.161         PASS
Skew outside groups, clk_core          0.6 ns          0.706 (0.362, 0.235)  FAIL
dump_early, eight groups               -1.0 +- 0.15    -0.821 to -1.164      FAIL 2
SRAM capture after clk0 (ss, ff)       0.3 ns          -0.017 to +0.065      PASS
Hold buffers                           8 %             2.70 %                PASS
Utilization, routed                    48 +- 1 %       54.6 %                FAIL
=====================================  ==============  ====================  =======

The latest clk_core pin is a register file register (lock_threshold[10]).
The tree stage read the same tree 4.011 ns latest, 0.85 ns early; the
released block's estimate was 0.17 ns early (record R12), so the derivative's
aim of 3.03 ns at the tree stage rests on an error that it does not have.
Fingers 4 and 5 miss their group offsets (-1.164 and -0.821 ns). The floorplan
check on the routed layout passed 8 of 9 (utilization failed). The scan shift
simulation on the placed netlist passed through all eight chains of 1,356 to
1,357 registers, with the 100 spare flip-flops outside them, and the cut chain
failed as it must; the four-state reset simulation passed on the RTL, the
synthesized and the placed netlists. ``make rake8-spare-list`` found all 800
spare cells of the placement report in the final layout, 6,631 um2 (0.77 % of
the routed cell area, 1.0 % of the area when they were made), the largest move
368 um.

5  Power by unit (D5) and the RTL freeze
========================================

``make power-by-unit`` sums a sign-off run's instance power by unit; the
SRAMs are taken at the limits' 4 mW each on top of their views. Release 1.3.1
(run R15's sign-off, its workload at tt) and the derivative's first pass
compare as below, with release 1.3.1's fingers and SRAMs scaled by 8/6.

==============================  ====================  ==========  ==============
Unit                            Release 1.3.1 (mW)    Scaled      noia_rake8
==============================  ====================  ==========  ==============
SRAMs, sign-off's 4 mW each     24.00                 32.00       32.00
SRAMs, their views              13.69                 18.25       18.25
Clock network                   12.82                 12.82       19.52
Fingers                         10.20                 13.60       13.48
Repair, ports, fill and rest    5.43                  5.43        7.54
Allocator                       1.36                  1.36        1.50
Front end, engine, registers    2.04                  2.04        2.18
Combiner, wrappers              0.50                  0.55        0.60
Total                           70.05                 86.05       95.08
==============================  ====================  ==========  ==============

Everything but the clock network and the repair cells scales with the count:
the fingers within 1 % and the SRAMs exactly. The clock network grew by 52 %
against an allowance of about 12 %, which is the clock-power share's miss. The
scaled figure, 86.05 mW, is the ceiling on the block's power that the
derivative's limits can take at this freeze; the first pass exceeds it by 9.0
mW, 6.7 of them in the clock network.

The RTL is frozen at commit ecf0de6: release 1.2's RTL with the patches of
eco/ and derivative/ (four fingers per bank, no other change). The paths into
the merged-path test and the assignment kept more than 5 % of the period at
placement (record R16, section 6), so no stage was added. The outline follows
from the first pass's routed cell area, 0.8667 mm2 with taps, at 48 % in a
1.4:1 core beside the eight SRAMs (2.2763 mm2):

=================================  =====================================
Figure                             Frozen outline
=================================  =====================================
Core                               2,390.62 x 1,708.16 um (1.400:1)
Core area                          4.0836 mm2
Die                                2,410.86 x 1,729.92 um, 4.1706 mm2
Planned utilization, routed        48.0 %
=================================  =====================================

A die-area goal from it would bound the die to about 4.17 mm2.

6  The layout on the frozen outline
===================================

The layout on the frozen outline routes at 47.0 %, within 48 +- 1 %, with
the placement's overflow more than halved (2,578 tracks) and placed slack
+0.398 ns. ``signoff run`` (``make rake8-signoff-command
SIGNOFF_ARGS=--record``) gave SIGNOFF FAIL for noia_rake8: 26 checks passed
and 4 failed (antenna, drc, electrical, goals), with setup +0.069 ns, hold
+0.101 ns, power 95.32 mW and the faults 18 of 18. Every timing scene, the clock
check, the grid, IR drop, LVS, routing, gate-level simulation, equivalence,
coverage and mutants passed. The failing items:

::

    FAIL  antenna      0 of 1 items passed
        fail nets: 3 nets break an antenna rule: net75905 on via4 at
        g_deskew[7].u_deskew_ram.u_sram/addr1[0] (ratio 10.67, at most 6.00),
        net75990 ... /clk1, net75991 ... /addr1[1]
    FAIL  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 21 pins over; worst routed_late_tap_16/A
        0.635 ns (at most 0.5), routed_late_tap_15/A 0.635 ns (at most 0.5)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst
        g_deskew[6].u_deskew_ram.u_sram/dout0[29] 28.37 fF (at most 27.56)
    FAIL  drc          3 of 4 items passed
        fail rule/m4.7: 2 of 'm4.7 : min. m4 holes area : 0.2um2' at
        (1161.89, 853.18) in noia_rake, (1202.48, 943.34) in noia_rake
    FAIL  goals        2 of 3 items passed
        fail clock_power_share: 0.19634 (at most 0.18)

The clock check passes here (the first pass's tt slew misses are gone), and
the power by unit differs from the first pass's by under 0.3 mW (95.32 mW in
all, clock network 19.52 mW).

The project's checks on the same layout:

=====================================  ==============  ====================  =======
Target                                 Limit           ss (tt, ff)           Verdict
=====================================  ==============  ====================  =======
Insertion clk_core                     3.5 ns          4.779 (2.594, 1.701)  FAIL
Insertion scan_clk (shift)             3.5 ns          4.904 (2.660, 1.743)  FAIL
Insertion clk_adc / hclk               3.5 ns          2.295 / 1.054         PASS
Skew outside groups, clk_core          0.6 ns          0.810 (0.442, 0.287)  FAIL
dump_early, eight groups               -1.0 +- 0.15    -0.678 to -0.988      FAIL 3
SRAM capture after clk0 (ss, ff)       0.3 ns          -0.007 to +0.073      PASS
Hold buffers                           8 %             2.23 %                PASS
Utilization, routed                    48 +- 1 %       47.0 %                PASS
=====================================  ==============  ====================  =======

The tree stage read this tree 4.668 ns latest, 0.11 ns early. The floorplan
check on the routed layout passed 9 of 9, the views check 13 of 13, the scan
shift simulation SCAN PASS through eight chains of 1,356 to 1,357 registers on
the placed and on the final netlist (``make rake8-scan-sim
SCAN_NETLIST=build/noia_rake8/final.v``; the cut chain fails as it must), the four-state reset simulation XSTATE PASS
on the RTL, the synthesized and the placed netlists (its planted fault fails as
it must), and the spare-cell listing found 808 of 808 spare cells, 6,698 um2
(0.79 % of the routed cell area), the largest move 367 um.

7  Not done
===========

The insertion limit, the skew limit and two group offsets are missed by the
first pass and by the freeze outline's layout; closure is the next job. The
tree stage's estimate of the derivative was not correlated beyond the one
figure of section 4. The scan enable tree's slew, the antenna nets of the last
SRAM's port 1 and the DRC marker were not mended. No third floorplan was
tried. On the first pass the views check stopped on a timing table cut
short at ss and tt while other runs shared the machine; the same measurement
run alone wrote a full table, and the check was not run again there.
