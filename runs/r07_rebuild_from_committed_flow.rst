.. ============================================================================
.. r07_rebuild_from_committed_flow.rst : layout rebuilt from the committed flow
.. ============================================================================

##################################################
R07  Layout rebuilt from the committed flow
##################################################

1  Run
======

The whole flow, from synthesis to the final database and GDS, was rebuilt in
a fresh build folder with one command (``make final``, 6 threads, 8 minutes
53 seconds) from commit 4bc7014, which takes the dump_early taps only behind
the test clock mux. The sign-off command then ran the constrained, clocks,
electrical and slack checks, and separately gatesim, on that layout, and the
clock target check measured it with its extracted parasitics.

2  Result
=========

The failures of record R06 that came from the taps are gone: constrained and
clocks pass in both modes, including port skew under scan_clk, and slack
passes 42 of 42 items (setup +0.377 ns, hold +0.123 ns). The electrical
check still finds ten pins over the 0.5 ns slew limit, all on the retap
buffers of the groups:

::

    fail slew/func/ss_100C_1v60: 10 pins over; worst
         g_finger[0].u_finger.u_pilot_dump_gate.u_cell/CLK 0.8548 ns (at most 0.5),
         dump_early_retap_0/X 0.8537 ns

The clock target check gave these figures against the targets:

====================================  ==========  ==========  ==========
Target                                Limit       ss          ff
====================================  ==========  ==========  ==========
Insertion delay, clk_core             3.5 ns      4.301       1.553
Latency, offset and 0.3 ns, clk_core  3.5 ns      4.601       1.853
Skew outside groups, clk_core         0.6 ns      0.479       0.186
dump_early offsets                    -1.0+-0.15  -0.963 to   -0.371 to
                                                  -1.106      -0.439
Capture after clk0                    0.3 ns      -0.141 to   -0.058 to
                                                  +0.091      +0.036
Hold-buffer area                      8%          1.05%       1.05%
Utilization                           48%         50.2%       50.2%
====================================  ==========  ==========  ==========

3  Diagnosis
============

With the taps behind the mux, every group still lands on plan, but the
clk_core tree is 0.6 ns later than in the layout of R06: the latest sinks are
again SRAM capture registers in the east, and the retap buffers are too weak
for the gates' clock pins. The tree's insertion delay is now the main open
target, with utilization. The layout is not the one of the whole sign-off
run, so R06 stays the record of that run.
