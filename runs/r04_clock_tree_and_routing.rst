.. ============================================================================
.. r04_clock_tree_and_routing.rst : clock trees, groups and routing
.. ============================================================================

###########################################
R04  Clock trees, skew groups and routing
###########################################

1  Runs
=======

The stages after detailed placement (clock trees with the dump_early groups,
timing repair, routing and the final database with its GDS and views) were
run on the RTL of commits 560ba3a and 6062852, first in a scratch build
("b1") and then in the main build ("main 1" to "main 9"). Timing is at
ss_100C_1v60 for setup and hold and ff_n40C_1v95 for hold, with the
constraints' uncertainty and derates; latency is taken at each register
clock pin from the clock port.

2  Results
==========

The runs that decided the clock and routing scheme are listed below.

==========  ==========  =============  =============  ==========  =========  ================================================
Run         WNS (ns)    Hold ss / ff   Latency max    Hold cells  DRC        Change and reason
                        (ns)           / mean (ns)    (um2)
==========  ==========  =============  =============  ==========  =========  ================================================
trial       --          --             4.64 / 4.55    --          --         stock tree: 14 levels, 1.6 ns under each finger's
                                                                             clock gate with 626 registers
trial       --          --             2.97 / 2.90    --          --         each gate copied among at most 32 registers
b1 r3       +0.933      0.452 / 0.131  3.84 / 3.56    3,717       0          placement annealed for routes, leaf driver sized
main 2      +0.807      0.445 / 0.135  3.80 / 3.53    --          0          group taps priced so that groups land early and
                                                                             are trimmed; every group within 0.06 ns of plan
main 4      +0.383      0.397 / 0.127  4.38 / 3.92    6,421       0          both modes through the tree: skew 0.66 ns,
                                                                             rejected
main 5      +0.526      0.476 / 0.130  3.61 / 3.33    5,784       0          trees in func alone, clock buffers before the
                                                                             scan_clk pins of the clk_adc and hclk muxes;
                                                                             shift hold repaired (the layout of record R06)
main 8      +0.393      0.483 / 0.141  3.59 / 3.33    6,037       0          scan_en tree and test_mode released to slew
                                                                             repair
==========  ==========  =============  =============  ==========  =========  ================================================

3  Diagnosis
============

The stock tree put each finger's clock gate (626 registers) at the head of a
three-level subtree and balanced every other branch to it, 14 levels and
4.6 ns at the slow corner. Copying each gate among its registers (at most 24
a copy, sdlclkp_4) took the deepest branch to one buffer under the gate. The
latest register path then runs through the port buffer, the test clock mux,
four tree levels, the gate and its buffer, about 0.4 ns a stage at the slow
corner, over the 2 mm from the clk_core pin on the south edge to the SRAM
wrappers in the east: 3.61 ns after routing, 0.11 ns over the 3.5 ns limit
and 0.41 ns over the 3.2 ns that the 0.3 ns margin leaves. The fast corner
passes.

Each SRAM's clk0 hangs on its capture gate's leaf behind a buffer of its own,
because its pin load on a small leaf driver put one wrapper's capture
registers 0.6 ns late. Capture minus clk0 is -0.04 to +0.17 ns after
routing. Each finger's pilot dump gate is retapped higher in the tree and
trimmed with buffers once all taps stand; after routing the offsets lie
between -1.015 and -1.104 ns at the slow corner.

With the trees built in the functional mode, the clk_adc and hclk trees were
2 to 3 ns shorter than clk_core's under scan_clk, which broke hold in shift
(record R05). Loading both modes into the tree builder balanced them but
made clk_core 0.5 ns later, so clock buffers before the scan_clk inputs of
those two muxes now bring their trees to clk_core's mean under scan_clk,
and hold repair runs on all four scenes.

4  Open
=======

The whole sign-off run on main 5 (record R06) found that the group taps
were taken on the clk_core net ahead of the test clock mux, so in shift the
pilot dump registers see clk_core instead of scan_clk. Global routing
overflows the adjusted capacity at the west mouth of channel S by 1,500 to
1,900 tracks, although every such edge has free tracks and detailed routing
ends clean.
