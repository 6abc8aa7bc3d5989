.. ============================================================================
.. r05_first_signoff.rst : first sign-off run on a routed layout
.. ============================================================================

###########################################
R05  First sign-off run on a routed layout
###########################################

1  Run
======

The sign-off command was run in two parts on a copy of the routed layout of
18:56 (final.def, final.gds and the synthesized netlist of the flow's run
"main 1" in record R04, RTL of commit 560ba3a): the logic, timing, layout and
decks groups with -j 4 (34 minutes), then the function group (design, bench,
coverage, gatesim, mutants, 12 minutes). Both modes were timed at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The project group (lock, goals,
faults, record) was not part of these two runs; lock and goals run in CI.

2  Result
=========

Eighteen checks of the first part passed: size, structure, grid, placement,
crossings, equiv, parasitics, corners, routing, macros, constrained,
exceptions, sdc, power, lvs, ir, rtl and drc. Every check of the second part
passed, gatesim with 24 of 24 items and mutants with 29 of 30 and 20 of 20.
The failures are quoted below.

::

    FAIL  antenna   2 nets break an antenna rule: net61496 on met4 at antload33/A
                    (ratio 2845.84, at most 2773.88), net61534 on met4 at antload39/A
          note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs
                of sky130_sram_2kbyte_1rw1r_32x512_8
    FAIL  electrical  slew/func/ss_100C_1v60: 1650 pins over; worst
                    u_clock_reset.u_adc_clock_mux.u_cell/S 4.025 ns (at most 0.5)
          port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0..7]
    FAIL  slack     hold/shift/ss_100C_1v60: -1.1438 ns, u_sample_fifo.write_gray[0]
                    to u_sample_fifo.u_write_pointer_sync.stage1[0]/D; 112 of 19595 miss
          output_hold/shift/ss_100C_1v60: -0.73638 ns, ahb_hrdata[4]; 33 of 77 miss
    FAIL  clocks    port_skew/shift/ss_100C_1v60/scan_clk: 1.7603 ns (at most 1.5)

The main figures of the first part are listed below.

====================================  ===========================
Figure                                Value
====================================  ===========================
Setup slack, func, ss                 +0.561 ns
Hold slack, func, ss / tt / ff        +0.466 / +0.225 / +0.125 ns
Hold slack, shift, ss / ff            -1.144 / -0.480 ns
Mean clock arrival, func, ss          clk_core 3.59, clk_adc 1.69, hclk 0.95 ns
Cell area                             628,670 um2
Core                                  2048.84 x 1466.08 um
Power (workload)                      75.2 mW
Static IR drop                        0.03%
DRC violations                        0
====================================  ===========================

3  Diagnosis
============

Func mode closes at every corner. The shift-mode misses come from the trees:
in shift every register runs on scan_clk through the three test clock muxes,
and the clk_adc and hclk trees were 2 to 3 ns shorter than clk_core's, so
paths between the former domains (Gray pointers, bridge handshake) and the
AHB outputs miss hold, and the port registers spread beyond 3% of the scan
period. The flow had timed only func. The slew misses are the test_mode net
and a scan_en branch to the cloned clock gates, neither of which the flow
buffered because both are constant under case analysis; scan_out had no port
buffer. The two antenna nets are on the router's load buffers, and the SRAM
inputs were not judged because the sign-off configuration named the kit's LEF
rather than the flow's copy with antenna gate areas.

4  Fix
=====

The flow now times both modes in every stage, buffers the case-analysis
nets and scan_out, and the sign-off configuration names the SRAM LEF copy
(record R04). The clock target check on the same layout found clk_core's
insertion delay at 3.81 ns at ss, over the 3.5 ns target, and 50.1%
utilization.
