.. ============================================================================
.. r01_first_synthesis.rst : first synthesis and the finger count
.. ============================================================================

##########################################
R01  First synthesis and the finger count
##########################################

1  Run
======

The complete RTL was synthesized at the slow corner (ss_100C_1v60, SRAM view
typical) with the functional constraints and FINGERS_PER_BANK at 4, then at 3
and 5, on the first integrated RTL (committed as b18583e, whose deskew wrapper
already passes no parameter to the SRAM macro, which synthesis refused). Scan
flops were not yet in. Cell counts include the SRAM macros.

2  Result
=========

The table below gives the synthesized cell count for each setting.

================  ===========  ===================
FINGERS_PER_BANK  Cells        Distance to 40,000
================  ===========  ===================
3                 40,797       +797
4                 52,276       +12,276
5                 63,376       +23,376
================  ===========  ===================

The per-unit count at 4, from a synthesis that kept the hierarchy (50,567
cells in total), is set against the plan's estimates below.

======================  =============  ===============
Unit                    Cells          Plan estimate
======================  =============  ===============
Finger (each of 8)      4,291          3,300
Combiner                6,853          2,500
Symbol engine           5,322          4,000
Register file           1,451          2,000
Allocator               994            1,500
Sample FIFO             456            700
AHB slave               165            1,000
Timeline                90             200
Deskew wrapper (each)   82             150
Top and clocks          244            200
======================  =============  ===============

3  Diagnosis and decision
=========================

The finger is 30% over its estimate, mostly in the carrier loop (1,193
cells) and the seven despreaders. The combiner carries the per-slot valid bits
that replaced the written window (1,024 flops with their set, clear and read
logic, about 4,000 cells). Neither was padded or cut.

FINGERS_PER_BANK is set to 3, the value whose count is nearest 40,000, as the
specification's sizing rule asks. The block then has six fingers and six
deskew SRAMs. The three-row floorplan with three macros in each outer row does
not fit the core that 48% at 1.4:1 gives for this count, so the rows were
rearranged (record R03).
