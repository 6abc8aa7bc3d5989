.. ============================================================================
.. r02_first_placement.rst : first placement at eight fingers
.. ============================================================================

#####################################
R02  First placement at eight fingers
#####################################

1  Run
======

The flow ran from synthesis through detailed placement at FINGERS_PER_BANK = 4
with scan replacement and stitching, on the first integrated RTL (as in R01)
and a local copy of the functional
constraints with an input delay on rst_adc_n and scan_in. Timing is at
ss_100C_1v60 with ideal clocks, 5% derates (10% on the SRAMs) and 0.366 ns
setup uncertainty. A trial global route was run on the placed design.

2  Result
=========

The main figures are listed below.

=====================================  ================================
Figure                                 Value
=====================================  ================================
Cells after synthesis                  52,276
Core                                   2298.6 x 1642.9 um (1.399:1)
Standard-cell area placed, with taps   655,635 um2
Utilization by the plan's definition   43.7% placed
Region densities                       54.0% to 58.2%
WNS / TNS (setup, placed)              -2.560 ns / -114.0 ns
Global-route overflow                  28% of the die, up to 365%
=====================================  ================================

The worst paths were these:

=========  =================================================================
Slack      Path
=========  =================================================================
-2.56 ns   allocator report delay to its window flag (14-bit compare built
           as a ripple chain, with long wires to the finger delays)
-1.36 ns   register file carrier_ki to each finger's nco_freq (configuration
           broadcast across the die, then a shift and an add)
=========  =================================================================

3  Diagnosis and fix
====================

About 85% of the overflow lay over the middle SRAM row and its 60 um gap,
where every net between channels N and S had to cross, and the next hot spot
was the mouth of the AHB gap. Widening the middle gap to 150 um with a
thinner channel N made it worse (31%). The two worst paths are RTL structure:
the window compare is pipelined and the configuration values and finger
commands are registered once more at each finger.

The floorplan check also found the core about 7% too large for 48% at the
routed database (the growth factor was applied on top of scan, which is
already in at placement), no halo on the macros, and soft blockages over whole
gaps rather than their mouths. The next floorplan (R03) is made for six
SRAMs and fixes those three points.
