.. ============================================================================
.. r10_clock_power.rst : clock network power of release 1.0, and the trials
.. ============================================================================

##############################################################
R10  Clock network power: diagnosis and tree-stage trials
##############################################################

1  Runs
=======

The diagnosis reads the release 1.0 layout (commit 42bfacb, record R09) and
the power check of that record's sign-off run: each instance's power at
tt_025C_1v80 on the workload (power/instances.tsv), the instances that the
check counts as clock network (power/clocks.log) and the workload's activity
(activity/activity.tcl). ``make clock-power`` runs the two scripts of the
breakdown: flow/checks/clock_power_tree.tcl walks each clock from its port
through buffers, test clock muxes and clock gates on the layout, and
flow/checks/clock_power.py files every clock cell under one part and adds
the check's figures. The parts add up to the check's clock_power_mw (16.71
mW) to the hundredth, or the script fails; given 15.0 mW as the check's
figure, it failed as it must.

The trials of section 5 ran the clock-tree stage of the working tree on the
placed database of the build folder, at 4 threads, each in a folder of its
own, and were judged on placement estimates: clk_core's register latencies
at ss_100C_1v60 as the stage prints them, and the clock power of the
stage's database at tt_025C_1v80 with the release workload's activity, in
the open timer (the same power calculation as the sign-off check, on
estimated wires; on the release layout's tree stage it gave 17.62 mW where
the routed release gave 16.71). Only the kept structure was routed.

2  Clock power of release 1.0 by part
=====================================

===========================================================  ======  =====  ===================
Part                                                          Cells  mW     One-load buffers
===========================================================  ======  =====  ===================
Ungated tree above the gate copies (drives no register)       281    5.64   40 (0.14 mW)
Clock gate copies                                             1,103  4.78   --
Subtree roots under the copies                                626    4.11   --
Buffers below the roots                                       28     0.00   --
Ungated leaves (drive registers with no gate)                 95     1.64   --
dump_early taps and pads                                      7      0.29   7 (0.29 mW)
Test clock muxes and the tree builder's copies of them        17     0.17   --
SRAM clock branches (buffer and pads at clk0)                 15     0.08   9 (0.05 mW)
scan_clk branch (no clock in the functional mode)             92     --     --
Clock network                                                 2,172  16.71
===========================================================  ======  =====  ===================

The 0.29 mW of the dump_early taps and the 0.05 mW of the SRAM pads are
all the balancing buffers of one load that carry power on the workload; the
40 one-load buffers of the ungated tree add 0.14 mW. The scan_clk branch
carries no clock in the functional mode, in which the workload runs.

3  Clock gates of the RTL
=========================

Duty is the share of clk_core cycles in which the gate passes the clock
(toggles of its output over those of its input, on the workload).

===============================================  ======  =========  =====  ==========  ===========
Gate (instances)                                 Copies  Registers  Duty   Copies mW   Below, mW
===============================================  ======  =========  =====  ==========  ===========
Finger clock, u_finger_gate (6)                  509     3,552      0.952  3.31        3.97
Finger dump, u_dump_gate (6)                     157     1,056      0.003  0.35        0.00
Combiner valid rows, u_row_gate (6)              127     768        0.018  0.30        0.02
Engine front, u_front_gate                       43      304        0.175  0.13        0.06
Engine pipe, u_pipe_gate                         42      270        0.190  0.15        0.03
Engine state, u_state_gate (6)                   51      294        0.003  0.11        0.00
Combiner data, u_data_gate                       34      207        0.093  0.10        0.01
Combiner FIFO words, u_word_gate (8)             36      256        0.002  0.08        0.00
Deskew request, u_request_gate (6)               25      246        0.024  0.06        0.01
Engine bank, u_bank_gate                         27      162        0.017  0.06        0.00
Deskew capture, u_capture_gate (6)               26      193        0.012  0.06        0.00
Register file, u_config_clock_gate               20      114        0.001  0.04        0.00
Pilot dump, u_pilot_dump_gate (6)                6       168        0.003  0.01        0.00
===============================================  ======  =========  =====  ==========  ===========

1,048 register and latch clock pins have no gate: the allocator 319, the
sample FIFO 255 (both clocks), the fingers 126, the register file 104, the
AHB slave 84, the combiner 57, the symbol engine 40, the timeline 32, the
deskew wrappers 24, the reset and status synchronizers 6 and one lockup
latch.

4  Causes
=========

- Ungated tree, 5.64 mW (3.81 switching, 1.83 internal). It runs every
  cycle and reaches 1,103 gate copies, which stand among their registers all
  over the plaza; 14.4 pF of wire and pins switch at the clock rate. The cost
  is set by the number and spread of the gate copies, not by what they gate.
- Gate copies, 4.78 mW (3.67 internal). A copy's latch and output stage take
  about 3 to 4 uW at every edge of its input clock, enabled or not. The 888
  594 copies of the gates other than the finger clock, whose duty is at
  most 0.19, take 1.45 mW while passing little or no clock.
- Subtree roots, 4.11 mW, of which 3.97 under the finger clock's copies. The
  finger clock runs 95% of the cycles on the workload, because a finger is
  busy once assigned, so its 3,552 registers and the buffers before them
  switch as if ungated. Inside the finger, the seven despreaders (1,176 of
  those registers) take one sample in five: two samples per five cycles, odd
  and even samples alternating between the prompt and the tracking sets.
- Ungated leaves, 1.64 mW: 1,048 registers clocked every cycle.
- dump_early taps, 0.29 mW: clkbuf_16 and clkbuf_8 taps driving long wires
  from the upper tree to the six group gates.

5  Trials at the tree stage
===========================

Latencies are clk_core's registers outside the groups at ss on placement
estimates, as the stage prints them once the groups are tapped (or at the
step named); clock power is at tt on the stage's database (section 1).

=====================================================================  ==================  =========
Structure                                                               Latency (ns)        Clock mW
=====================================================================  ==================  =========
Release placement and RTL
Release 1.0 (copies of at most 12 registers in 120 um, roots by load)  3.14 to 3.42        17.62
Copies of at most 24 in 200 um, builder's subtrees                     3.41 to 3.73        16.65
Copies driving their registers directly (1,315, no subtree)            3.35 to 3.69        18.07
Copies driving directly at a 0.20 ns edge aim (2,025 copies)           3.92 to 4.29 (1)    --
No copies: one gate each, builder's subtrees                           3.73 to 3.97 (2)    13.30
Placement of this release, despreader gates in the RTL
No copies, root at the pin                                             3.39 to 3.66        12.25 (3)
Planned spine and 12 taps, builder below taps and gates                4.06 to 4.90 (4)    --
No copies, channel sinks off the tree                                  3.67 to 3.86 (5)    --
Copies of at most 48 in 200 um / 96 in 300 um                          3.76 to 3.98 /      --
                                                                       3.57 to 3.83 (6)
Copies by span only, 400 um (193) / 250 um (381)                       3.32 to 3.67 /      --
                                                                       3.34 to 3.61
Skew limit 0.15 / 0.45 ns                                              3.92 to 4.03 /      --
                                                                       3.85 to 4.04 (5)
Load ratio 0.45 / 0.35                                                 3.70 to 3.93 /      --
                                                                       4.81 to 5.00 (5)
No copies, gates back at sdlclkp_4 after the tree                      3.36 to 3.62 (7)    11.92 (8)
Same, upper levels split where the edge exceeds 0.25 ns                3.43 to 3.94 (7)    --
Same, one-load buffers taken off the latest branches                   3.37 to 3.65        --
Same, upper levels doubled beside each other (kept)                    2.94 to 3.51        11.25 (8)
=====================================================================  ==================  =========

(1) once the tree was built; (2) the tree builder put its root buffer back
between the port and the mux; (3) the new gates of section 6 had no
activity in the release workload and were left to the timer's propagation;
(4) once the taps were evened out; (5) once the tree was built, before the
root was shortened; (6) once the root was shortened; (7) once the SRAM
clocks were hung; (8) with the despreader gates at a duty of 0.2.

Copies are what the clock network pays for: each one adds a load to the
ungated tree and its own power at every edge. Copies that drive their
registers directly need about eight registers each at the slew limit (a
sdlclkp_4 reaches 0.20 ns at ss at 35 fF, and 14 scan flip-flop clock pins
take 23 fF), which doubles the copies and costs more than the roots they
save. One gate for each RTL gate, with the tree builder's subtree below it,
halves the clock power, and the despreader gates take another 0.3 mW off
the clock and 3.6 mW off the registers (section 6).

On the tree stage's estimates these latencies read 0.1 to 0.3 ns earlier
than the open timer reads the same layouts, and more so on the far leaves:
the kept structure's latest pin read 3.51 ns there, 3.82 ns in the open
timer on the same estimates with the layers' own resistance, and 3.9 ns once
routed and extracted. The routed trials of section 7 measure the kept
structure with the project's clock target check and the sign-off command.

The latency does not follow the structure: every structure tried lands
between 3.3 and 3.7 ns at ss, because the tree builder balances every path
to about ten cells of 0.3 to 0.6 ns each, loading its upper levels with 0.2
to 0.25 pF. The planned spine with taps lost more than it gained: the
finger gates' registers spread over the full height of the plaza, so a
subtree built from each gate alone took up to 1.9 ns, and the taps had to be
padded up to it. Splitting the upper levels moved their loads' centres
away from the tree's and added wire; the one-load buffers on the latest
branches could not be taken out without making other registers earlier than
the tree's earliest (2 of 8,175). The aim of 3.2 ns was not reached.

6  RTL change: despreader clock gates
=====================================

The report of section 3 names the finger clock as the largest single cost.
Each finger now gates its despreaders on two clocks of their own: the
prompt set (pilot and four data codes, 140 registers) and the tracking set
(early and late, 56 registers), each enabled by the finger clock's enable
and by its own accumulate enable or the clear. Behaviour is unchanged, cycle
for cycle. The sign-off command's bench (18 of 18), design (14 of 14),
coverage and mutant checks (2 of 2 each) passed on the new RTL.

7  Routed trials
================

Each trial below ran the flow to the final layout from the working tree, and
was measured with the clock target check (insertion delay at ss, the latest
pin) and with the sign-off command's power, clocks, slack and electrical
checks alone (``--only``, in a folder of its own).

==============================================  =========  =========  ======  ========  ===========  ==========
Trial                                           clk_core   scan_clk   Util.   Clock mW  Power mW     Electrical
==============================================  =========  =========  ======  ========  ===========  ==========
No copies, gates at sdlclkp_4, outline of       3.898      3.977      46.7%   11.67     68.53        pass
release 1.0
Same on the outline of section 6.1 (3.123       3.543      3.629      48.3%   11.41     68.44        not run
mm2); upper levels doubled, late leaves fed
from earlier nets
Late points chosen by their latest pin, gates   3.559      3.674      48.8%   11.22     68.28        fail (1)
included, measured below each leaf
Taps to far pins with repeaters every 400 um    3.557      3.639      48.6%   11.46     68.47        pass
(kept, the layout of record R11)
Late margin 0 (every point later than the       5.229      5.317      49.1%   16.90     73.92        fail (2)
mean)
==============================================  =========  =========  ======  ========  ===========  ==========

(1) the taps of far gates drove their long way alone, up to 1.11 ns of slew
at ss; (2) 102 taps on global routes loaded their source nets, up to 2.24 ns
of slew and 2.23 ns of skew. Release 1.0 reads 16.71 and 78.04 mW.

The first of these trials shows the latency that the tree builder gives
this structure once routed; the repeaters of the kept trial closed the slew
misses of the third. Moving more leaves earlier would meet 3.5 ns only by
loading the nets they are taken from, as the last trial shows.
