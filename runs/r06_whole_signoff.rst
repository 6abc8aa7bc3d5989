.. ============================================================================
.. r06_whole_signoff.rst : whole sign-off run on the routed layout
.. ============================================================================

##########################################
R06  Whole sign-off run on routed layout
##########################################

1  Run
======

The sign-off command ran whole, in both modes at ss_100C_1v60, tt_025C_1v80
and ff_n40C_1v95, with -j 8 and --record (29 minutes), on a copy of the
layout of flow run "main 5" (record R04): final.def, final.gds, the
synthesized netlist and the SRAM LEF copy with antenna gate areas. The RTL
is that of commit 6062852. The figures went to runs/signoff.csv.

2  Result
=========

Twenty-five checks passed: lock, design, size, structure, bench, crossings,
placement, equiv, parasitics, grid, slack (42 of 42), corners, macros,
antenna, coverage, exceptions, sdc, routing, power, ir, mutants, lvs, rtl,
drc and goals. Frozen, rebuilt, levels and faults had nothing to judge, and
record wrote the figures. Four checks failed:

::

    FAIL  electrical   slew/func/ss_100C_1v60: 170 pins over; worst
                       g_scan[0].u_scan_port.u_gate/A 2.567 ns (at most 0.5)
    FAIL  clocks       port_skew/shift/ss_100C_1v60/scan_clk: 1.848 ns (at most 1.5),
                       u_ahb_slave.request_address[5]/CLK at 3.197, mean 5.045;
                       35 of 608 port registers over
    FAIL  constrained  input_delay/shift: 1 inputs have no set_input_delay: clk_core
                       clock/shift: 84 register clock pins have no clock:
                       g_finger[0].u_finger.pilot_dump_i[0]/CLK and 79 more
    FAIL  gatesim      final/test=registers: fails from seed1, seed2, seed3, ones:
                       scan chains of 1035 to 1080 registers, not balanced to within one

The main figures are listed below.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
Setup slack, func, ss / tt / ff        +0.526 / +3.246 / +4.175 ns
Hold slack, func, ss / tt / ff         +0.469 / +0.232 / +0.120 ns
Hold slack, shift, ss / ff             +0.469 / +0.120 ns
Mean clock arrival, func, ss           clk_core 3.36, clk_adc 1.73, hclk 0.97 ns
Clock-pin slew, typical                146 ps
Cells after synthesis                  43,288
Cell area (no taps, fill, decap)       629,620 um2
Core / die                             2048.84 x 1466.08 / 2069.08 x 1487.84 um
utilisation_pct (macros counted)       78.5%
Power on the workload                  74.8 mW
Static IR drop                         0.03%
DRC, router violations                 0, 0
Bench                                  320 cycles per symbol, 0 dropped
=====================================  =====================================

3  Diagnosis
============

The constrained and gatesim failures have one cause: the dump_early taps of
three fingers hang on the clk_core net ahead of the test clock mux, so in
shift those 84 pilot dump registers are clocked by clk_core rather than
scan_clk, clk_core becomes a data input of the shift mode, and the chains
through them shift at the wrong clock in the netlist simulation. The flow's
tap search started at the clock port; it must start at the mux output. The
slew misses are the test_mode branch to the scan output gates and the net
behind it. The port skew miss in shift is the AHB request registers, on the
start of the hclk tree, 1.85 ns ahead of the mean under scan_clk.

4  Project's own checks on the same layout
==========================================

The clock target check (make clock-targets) ran on the same copy with the
parasitics that the sign-off run extracted, and wrote the skew schedule.
It passed 29 targets and missed three:

::

    insertion delay clk_core     <= 3.500    3.676   1.365  FAIL  latest sink at ss:
                                                                 g_deskew[5].u_deskew_ram.rdata[0]/CLK
    latency+offset+0.3 clk_core  <= 3.500    3.976   1.665  FAIL
    utilization (%)              48 +- 2     50.1    50.1   FAIL  sign-off figure with macros 78.5 %

The six dump_early groups lie between -0.978 and -1.104 ns at ss (-0.416 to
-0.440 ns at ff), skew outside the groups is at most 0.418 ns, capture
follows clk0 by -0.091 to +0.167 ns at ss with at least 4.27 ns of read
setup slack, and hold buffers take 0.93% of the cell area.
