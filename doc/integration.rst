.. =============================================================================
.. integration.rst : integration datasheet for the chip team
.. =============================================================================

###########################
NOIA-RAKE integration notes
###########################

.. contents::
   :depth: 1
   :local:

NOIA-RAKE is delivered as one hard block, ``noia_rake``, routed in sky130hd on
met1 to met5. It holds six fingers, each with its own deskew SRAM
(sky130_sram_2kbyte_1rw1r_32x512_8), and one supply domain of VPWR and VGND.
It takes four clocks and three resets from the chip, a dual ADC on its west
edge with clk_core and scan_clk beside it, an AHB-Lite fabric on its north
edge, a searcher and the FEC decoder on its east edge, and the core reset and
test pins on its south edge. The ports,
registers and protocols are specified in the NOIA-RAKE port and register
interface, and the function in the NOIA-RAKE design specification.

Figures in this document name the run that measured them. Values from the
timing constraints are marked as such. Figures that will change when the open
items of section 10 are closed are flagged where they appear.

==========
1  Clocks
==========

1.1  Clock pins
---------------

The chip supplies the clocks listed below, each with its setup uncertainty,
which is 3% of its period. The hold uncertainty is 50 ps for every clock (the
constraints). The chip's jitter must fit within them.

==========  =====  ===========  ===========  ==========  ==========================================
Clock       Edge   Frequency    Period (ns)  Setup       Source and mode
                                             unc. (ns)
==========  =====  ===========  ===========  ==========  ==========================================
clk_core    west   81.92 MHz    12.207       0.366       chip PLL, five times the chip rate, func
clk_adc     west   32.768 MHz   30.517       0.916       forwarded by the dual ADC, asynchronous, func
hclk        north  50 MHz       20.000       0.600       AHB fabric clock, asynchronous, func
scan_clk    west   20 MHz       50.000       1.500       tester, shift only
==========  =====  ===========  ===========  ==========  ==========================================

No phase or frequency relation is needed between clk_core, clk_adc and hclk.
The core keeps up with clk_adc up to 40.96 MHz, half of clk_core. Every clock
must run while a reset is asserted or released, because each release passes
through a synchronizer.

Each functional clock passes a test clock mux at the root of its tree. The mux
is a plain multiplexer, so test_mode must not change while the block is in
functional use (section 7.3).

1.2  Insertion delay and scheduled skew
---------------------------------------

Each clock has its own tree from its pin. The specification sets the insertion
delay to at most 3.5 ns and the skew outside scheduled groups to at most
0.6 ns at every corner (NOIA-RAKE design specification, section 7). The
measured insertion delay of every clock, from its pin to the clock pins of its
registers and SRAMs, is given as minimum, mean and maximum at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95 in the NOIA-RAKE skew schedule, section 2
(Insertion delay). scan_clk is measured there in the shift mode, where it
reaches every register through the test clock muxes. The chip's clock planner
takes the block's latencies from that table. In release 1.2 (run record R13)
the latest clock pins at ss_100C_1v60 are reached in 3.384 ns for clk_core
and 3.432 ns for scan_clk in shift, within the 3.5 ns of the specification,
and in 1.430 ns for clk_adc and 0.889 ns for hclk. clk_core's latest pins are
registers of the SRAM wrappers in channel N, on the block's own paths.

The skew schedule has one planned group, dump_early, with one group in each
finger. Its sinks are the finger's pilot dump registers, clocked 1.0 ns before
the mean of the other clk_core registers at ss_100C_1v60, so that the carrier
loop's discriminator can borrow time. The group's measured offsets at both
corners are in the NOIA-RAKE skew schedule, section 3. The groups have no
effect at the ports, for three reasons:

* Port registers are never in a group, so every port register is clocked by
  the balanced tree without an offset.
* An early group adds no insertion delay. The latest clock pins are set by
  the tree itself (run record R13).
* The short paths that a group opens to its neighbours lie inside the block
  and are repaired there for hold.

Sign-off also holds the clock arrival of every port register close to the
tree's mean. That check passed in both modes in run record R13.

================
2  Resets
================

2.1  Reset pins
---------------

Each clock domain has its own active-low reset, and each may be asserted alone
at any time. The requirements on the three pins are listed below. The minimum
widths are those of the NOIA-RAKE port and register interface, section 7.5.

==========  =====  ========  ========================================  =====================
Reset       Edge   Domain    Assertion and release                     Minimum width
==========  =====  ========  ========================================  =====================
rst_core_n  south  clk_core  asynchronous, released inside the block   100 ns, and more than
                             through a clk_core synchronizer           three clk_adc periods
rst_adc_n   west   clk_adc   asynchronous, released inside the block   100 ns, and more than
                             through a clk_adc synchronizer            three clk_adc periods
hresetn     north  hclk      released by the fabric on an hclk edge,   2 hclk cycles
                             timed as an hclk input (section 3.2)
==========  =====  ========  ========================================  =====================

rst_core_n and rst_adc_n need no timing relation to any clock at the chip's
side. hresetn is not synchronized inside the block, because a synchronizer
would drop an AHB transfer in the first cycle after release, so the fabric must
release it on an hclk edge within the AHB input budget.

2.2  Reset of one domain alone
------------------------------

What a reset of each domain alone does, and what the chip and software must do
afterwards, is summarized below. The port behaviour in full, including writes
caught by a reset, is given in the NOIA-RAKE port and register interface,
sections 7.1 to 7.3.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Reset
     - Effect of this reset alone
     - Afterwards
   * - rst_core_n
     - Every finger, the symbol engine, the combiner, the allocator and every
       register return to their reset values. The timeline returns to 0 and
       the output FIFO and slot valid bits are cleared, so words not yet taken
       by the decoder are lost. srch_ready, srch_epoch and sym_valid stay low.
       The sample FIFO write side is held empty, without overflow counting.
       The hclk side is not reset, but it answers ERROR to every valid access
       until about 65 ns after rst_core_n rises.
     - Software programs the block again (section 4.1). The searcher measures
       its paths again against srch_epoch, which pulses for the first sample.
       Where rst_adc_n stays high, the first sample arrives before software
       can write C, so C is then moved from its reset value as described in
       section 4.2. The power-up sequence of section 2.3 avoids this.
   * - rst_adc_n
     - The sample FIFO is flushed and its write side held empty. The core
       retires every finger, clears every slot valid bit and sets
       STATUS.ADC_BREAK, and srch_ready is low. The timeline stops and keeps
       its value. Registers, counters, the combiner's symbol counter and the
       output FIFO keep their contents, so symbols already due are still
       emitted.
     - The timeline continues from where it stopped but has lost the samples
       of the break. The searcher must measure its paths again against
       srch_epoch. Software clears STATUS.ADC_BREAK. CTRL.RUN need not be
       written again, because srch_ready returns once the break has ended.
   * - hresetn
     - The AHB slave and the hclk half of the register bridge reset.
       ahb_hreadyout is high with OKAY, and transfers are ignored. A register
       write that the core has already seen completes with its own address and
       data, and one that it has not seen is dropped. Core registers keep
       their values and the data path runs on.
     - A transfer in the first hclk cycle after release is taken. Software
       that wrote a register just before the reset reads it back to learn
       whether the write was done.

2.3  Power-up sequence
----------------------

The following order brings the block into operation.

1. Hold all three resets low and start the clocks, with test_mode and scan_en
   at 0.
2. Release hresetn and rst_core_n, in either order.
3. Wait until the bus sees the core out of reset. This takes about 65 ns after
   rst_core_n rises, and accesses before that answer ERROR. A read of ID that
   returns 0x52414B01 with OKAY confirms it.
4. Program the registers while rst_adc_n is still low (section 4.1).
5. Release rst_adc_n.
6. Clear STATUS.ADC_BREAK, set CTRL.RUN and let the searcher send reports.

STATUS.ADC_BREAK is set during step 4, because the core sees rst_adc_n low
while it is out of reset, so it is cleared in step 6. rst_adc_n may also be
released before the registers are programmed. Timeline 0 is then an earlier
sample, and C is brought to its value as described in section 4.2.

2.4  First sample
-----------------

The sample present at the third rising clk_adc edge after both rst_adc_n and
rst_core_n are high is the first one taken. After a core reset it is timeline
0, and srch_epoch pulses in the core cycle after it reaches the fingers. The
searcher measures its path delays in half-chips from that sample and from
every later pulse of srch_epoch, which repeats every 16,384 samples.

===================
3  Port timing
===================

3.1  Reference point and environment
------------------------------------

Every synchronous port except adc_sample is timed against its clock as it
arrives at the block's registers, which is the edge at the clock pin delayed
by the tree's mean insertion delay. The chip must therefore clock its own
registers on each interface together with the block's registers, that is the
block's mean insertion delay (section 1.2) after the edge at the block's clock
pin. The external delays of section 3.2 are then the chip's own budget. The
Liberty
views (section 9) count from the block's clock pins and include the insertion
delay, so a chip timed with them needs no further allowance.

adc_sample is timed against the clk_adc pin itself, because the ADC forwards
its clock with the data. The chip must route clk_adc and adc_sample from the
ADC to the block as a matched group, so that the sample window of section 3.2
holds at the block's pins.

The block is timed in the environment listed below. The values are those of
the constraints, and the corners those of the specification. Every port is
buffered at the block edge.

============================  ==============================================
Item                          Value
============================  ==============================================
Driver on every input         sky130_fd_sc_hd__buf_2
Load on every output          20 fF
Maximum transition            0.5 ns on every net of the block
On-chip variation             5% (derate 0.95 early, 1.05 late)
SRAM cell delays              10% (derate 0.90 early, 1.10 late), section 8
Setup corners                 ss_100C_1v60
Hold corners                  ss_100C_1v60 and ff_n40C_1v95
============================  ==============================================

The chip's driver on each input must give an edge at least as fast as a
sky130_fd_sc_hd__buf_2 driving the block's pin, and each output must see no
more than 20 fF.

3.2  Functional budgets
-----------------------

The budgets of the functional mode are listed below, in ns (the constraints).
An input delay is the time from the reference edge until the input is valid
at the block's pin. An output delay is the time that the chip needs after the
pin and before the next reference edge. A minimum of 0.0 means that an input
may change from the reference edge on, and that an output holds its value
until that edge. The last column is the period left inside the block after
the external delay and the setup uncertainty.

============  =============================  ========  ============  ==========  ==========  ======
Interface     Ports                          Clock     Reference     Input       Output      Inside
                                                                     min / max   min / max
============  =============================  ========  ============  ==========  ==========  ======
ADC           adc_sample                     clk_adc   clk_adc pin   1.0 / 10.7              18.90
AHB in        hresetn, ahb_hsel, ahb_haddr,  hclk      mean arrival  0.0 / 10.0              9.40
              ahb_htrans, ahb_hwrite,
              ahb_hsize, ahb_hwdata,
              ahb_hready
AHB out       ahb_hreadyout, ahb_hresp,      hclk      mean arrival              0.0 / 10.0  9.40
              ahb_hrdata
Searcher in   srch_valid, srch_data          clk_core  mean arrival  0.0 / 6.1               5.74
Searcher out  srch_ready, srch_epoch         clk_core  mean arrival              0.0 / 6.1   5.74
Symbol in     sym_ready                      clk_core  mean arrival  0.0 / 5.5               6.34
Symbol out    sym_valid, sym_data            clk_core  mean arrival              0.0 / 5.5   6.34
============  =============================  ========  ============  ==========  ==========  ======

hresetn has the AHB input budget and is checked for recovery and removal
against hclk.

3.3  Asynchronous and static inputs
-----------------------------------

The remaining inputs of the functional mode follow no functional clock. They
are listed below with their treatment in the constraints.

=====================  ====================================================
Input                  Treatment in func
=====================  ====================================================
rst_core_n, rst_adc_n  No input delay. The path from the pin to the first
                       synchronizer stage is bounded inside the block to
                       12.207 ns, datapath only, with no hold check.
scan_in                As the resets. It reaches only the scan input of the
                       first register of its chain, which ignores it.
test_mode, scan_en     Held at 0 by case analysis and not timed.
=====================  ====================================================

The crossings between clk_core, clk_adc and hclk all lie inside the block,
where they are bounded, so the chip has none of them to constrain.

3.4  Shift mode
---------------

In the shift mode test_mode and scan_en are held at 1, and scan_clk clocks
every register. Every input and output, scan_in and scan_out as well as the
functional ports held by the tester, has 20.0 ns of external delay, minimum
0.0, against the mean arrival of scan_clk at the registers (the constraints).
That leaves 28.50 ns inside the block. rst_adc_n keeps the datapath-only bound
of 12.207 ns, because its level still reaches a data synchronizer. The Liberty
views do not cover this mode, so the tester's timing follows the shift
constraints.

=====================================
4  Software programming sequence
=====================================

4.1  Start
----------

After a core reset, software programs the block in the following order, while
rst_adc_n is still low.

1. COMBINE_DELAY, the combine delay C.
2. CODE_SELECT, CODE_ENABLE and SCRAMBLE_SEED.
3. CARRIER_GAIN, CODE_LOOP_THRESHOLD, LOCK_THRESHOLD, ENGINE_CONTROL and
   OUTPUT_SHIFT.

Steps 5 and 6 of section 2.3 follow, and the searcher may then send reports.
The code, gain and shift registers act on every unit without waiting for a
symbol boundary, so they are written only while CTRL.RUN is 0.

C is written before the first sample because the combiner sets its symbol
counter from C at that sample. Lowering C afterwards makes about
(old C - new C) / 128 symbols due at once. They are emitted back to back with
a count of 0, or dropped whole if sym_ready is low, and SYMBOL_DROP_COUNT then
counts them. After a core reset C holds its reset value of 0x1000 until it is
written again.

4.2  Choosing C
---------------

A path at delay d is combined only while ``(C - d) mod 16384`` lies between
256 and 16,256. The latest path sets the lower bound. Setting C to the largest
expected delay plus 320 half-chips gives the shortest latency with room for
one step of drift correction. The spread between the earliest and the latest
path may then reach 15,872 half-chips (484 us).

Where C must be changed after the first sample, for example when rst_adc_n was
released first, it is moved in steps of at most 64 half-chips, at most one
step per symbol period (3.9 us). Each step then moves the next symbol by at
most 160 cycles, so no two symbols fall due at once and no finger is left with
a slot written after its symbol was combined.

4.3  Following drift
--------------------

A frequency error between the transmitter and clk_adc moves every path alike,
by 328 half-chips per second at 10 ppm. The code loop follows each path, and
software moves C after them as follows.

1. About every 100 ms, read FINGER_STATUS of every finger whose state is
   ACTIVE. At 10 ppm the paths move at most 33 half-chips in that time.
2. Find the smallest and the largest value of ``(C - d) mod 16384`` over the
   tracked delays d.
3. If the smallest is below 320 and the largest is below 16,192, raise C by
   the shortfall, by at most 64 half-chips. If the smallest is above 384, lower
   C by the excess over 320, by at most 64 half-chips.
4. Write the new C and repeat from step 1 at the next check.

A step of at most 64 half-chips moves the next symbol by at most 160 core
cycles. Every symbol is still emitted exactly once and in order, because the
combiner follows its own symbol counter, and the decoder's stall allowance of
the NOIA-RAKE port and register interface, section 4.2, shrinks by no more
than that. The latency from a path to the combined symbol changes by the step.

4.4  Monitoring
---------------

The sticky bits of STATUS and the saturating counters show every event that
loses data or refuses a path. STATUS.ADC_BREAK means every finger was retired
and the timeline lost samples. It is also set at start-up, where rst_adc_n
rises after rst_core_n, until software clears it. STATUS.SYM_DROP means the
decoder stalled too long, and the gap shows in the sequence numbers of the
symbol words. CTRL.CLEAR_COUNTS clears every counter in one write.

4.5  Merged-path retirement (release 1.3)
-----------------------------------------

Release 1.3 adds one control bit and one counter; release 1.2 reads both as 0
and ignores the bit. The fields are those of the NOIA-RAKE port and register
interface, section 6.

=============  ============  =====  =====  ====================================================
Register       Offset        Bits   Reset  Field
=============  ============  =====  =====  ====================================================
CTRL           0x004         0      0      RUN
CTRL           0x004         1      0      CLEAR_COUNTS, reads 0
CTRL           0x004         2      0      MERGE_RETIRE (release 1.3): retire the weaker of two
                                           fingers on one antenna within 1 half-chip
ALLOC_EVENTS   0x040         7:0    0      REPLACED
ALLOC_EVENTS   0x040         15:8   0      RETIRED_WINDOW
ALLOC_EVENTS   0x040         23:16  0      RETIRED_MERGED (release 1.3)
=============  ============  =====  =====  ====================================================

Software sets MERGE_RETIRE together with RUN (write 0x5 to CTRL), and keeps
bit 2 in every later write of CTRL, since a write sets RUN and MERGE_RETIRE
from its bits 0 and 2 also when bit 1 clears the counters. A merged finger is
retired as one that leaves the window is, and srch_ready stays low while it
waits, so a searcher sees only a short pause. RETIRED_MERGED counts the
fingers freed this way; a rising count while the paths are stable means that
two searcher reports named one path.

=======================
5  Outline and pins
=======================

5.1  Outline
------------

The block is a rectangle with its SRAMs in three rows of two against the east
edge and its logic in a west plaza of the full core height (NOIA-RAKE design
specification, section 6). Its size is listed below, from the floorplan of
release 1.2 (run record R13), which takes the outline of the specification's
section 6.1, the same as release 1.1's. Release 1.0's die was 2,093.46 x
1,506.88 um.

==========  ================================  ================================
Item        Value                             Source
==========  ================================  ================================
Die         2,083.80 x 1,498.72 um            run record R13
Core        2,063.56 x 1,474.24 um            run record R13
SRAMs       6, each 683.1 x 416.5 um          the macro's view
==========  ================================  ================================

The LEF view obstructs every layer from li1 to met5 over the whole block, so
no chip wiring may cross it.

5.2  Pins
---------

Pins are placed on the edge next to the logic that serves them, in the groups
listed below. Pins on the east and west edges use met3 and those on the north
and south edges met2. Pins lie on the kit's routing tracks, at least two
tracks apart, which gives a pitch of at least 1.36 um on met3 and 0.92 um on
met2. The pin counts follow from the port widths.

=====  ============================================  ====  =====  ======================================
Edge   Ports                                         Pins  Layer  Place on the edge
=====  ============================================  ====  =====  ======================================
West   clk_adc, rst_adc_n, adc_sample[23:0]          26    met3   beside the plaza, over the core height
                                                                  less 10 um at each end
West   clk_core, scan_clk                            2     met3   at the core's mid-height, 2.72 um
                                                                  apart
North  hclk, hresetn, ahb_*                          88    met2   over the 300 um of the plaza next to
                                                                  the SRAM rows
East   srch_valid, srch_ready, srch_data[31:0],      69    met3   facing channel S, between the south
       srch_epoch, sym_valid, sym_ready,                          and middle SRAM rows
       sym_data[31:0]
South  rst_core_n, test_mode, scan_en,               19    met2   under the plaza, from 10 um past its
       scan_in[7:0], scan_out[7:0]                                west end to the SRAM rows
=====  ============================================  ====  =====  ======================================

The exact positions are in the LEF view. They are computed from the outline,
so they move with it.

=========================
6  Power
=========================

6.1  Supply pins and grid
-------------------------

The block has one supply domain, with the nets VPWR and VGND. The SRAMs'
vccd1 and vssd1 are joined to them inside the block. The grid inside the block
is listed below (the flow's power grid settings).

======  ===========  ===========  ===========  =============  ===============================
Layer   Direction    Width (um)   Pitch (um)   Offset (um)    Extent
======  ===========  ===========  ===========  =============  ===============================
met1    horizontal   0.48         cell rows                   rails along the standard-cell
                                                              rows
met4    vertical     1.6          27.14        13.57          over the logic, not over SRAMs
met5    horizontal   1.6          27.2         13.6           the full width of the die, over
                                                              the SRAMs as well
======  ===========  ===========  ===========  =============  ===============================

The pitch is that of one net, and the straps of VPWR and VGND alternate. The
met4 straps are joined to the met1 rails and to the met5 straps at every
crossing. Over each SRAM only met5 runs, and a macro grid joins it to the
macro's own met4 rails.

The supply pins are the met5 straps. Each runs out to the west and east edges
of the die, and the grid is fed at those ends, so the chip's grid must connect
to the strap ends of both nets on both edges. The met4 straps stay inside the
block and are not pins, so the chip's met4 straps end at the block boundary.
Because met5 is the top layer of the kit and the block uses it, the chip's grid
cannot cross the block.

6.2  IR drop
------------

The requirements hold the static IR drop within 3% per rail, with each SRAM
taken at 4 mW (24 mW for six). That 3% is the block's own share of the chip's
budget, from the ends of its met5 straps to its cells and macros. The drop of
the chip's grid to those strap ends adds to it, so the chip must keep the sum
of its own share and the block's within the chip's limit.

The IR-drop check of the release 1.2 sign-off run (run record R13) measured
a static drop of 0.031% (0.56 mV) on each rail against the block's 3%, with
the supplies ideal at the met5 strap ends. The same run gives a power of
69.0 mW on the testbench's workload at tt_025C_1v80, of which the clock
network takes 11.8 mW and the SRAMs' views 37.7 mW (release 1.1: 68.5 and
11.5 mW; release 1.0: 78.0 and 16.7 mW). The SRAMs' share is only what
their view and the 4 mW allowance state, so both figures are estimates.

=========
7  Scan
=========

7.1  Chains
-----------

The block has full scan. Every register is scan-replaced and stitched into
eight chains, from scan_in[7:0] to scan_out[7:0], balanced to within one
register. The chains are stitched after global placement, ordered by clock
tree (clk_core, then clk_adc, then hclk) and along the placement within each
tree. No chain ends on the first stage of a synchronizer. Release 1.3's ECO
put each of its 24 new registers into the shortest chain, ahead of a
clk_core register, so the lockup latches stand where they were. The figures
of the stitching of releases 1.2 and 1.3 (run records R13 and R14) are
listed below; release 1.3.1 keeps release 1.3's chains.

=================================  ======================  ======================
Item                               Release 1.2 (R13)       Release 1.3 (R14)
=================================  ======================  ======================
Scan registers                     8,636                   8,660
Chain length                       1,080 in chains 0 to    1,083 in chains 0 to
                                   3, 1,079 in 4 to 7      3, 1,082 in 4 to 7
Lockup latches                     2, both in chain 7      2, both in chain 7
Trees crossed                      chain 7, clk_core to    the same
                                   clk_adc to hclk
=================================  ======================  ======================

A lockup latch (sky130_fd_sc_hd__dlxtn_1) is placed wherever a chain passes
from one clock tree to the next. It is open while the launching register's
clock is low, so the next tree takes the old bit whatever the skew between the
trees. One full load of the longest chain takes 1,080 scan_clk cycles, 54 us
at 20 MHz, and 1,083 cycles in release 1.3. The stitching report lists every
chain from scan_in to scan_out with its latches, and the netlist's chains are
checked against it by shifting patterns through all eight in simulation.

7.2  test_mode and scan_en
--------------------------

test_mode and scan_en act as listed below.

==========  ===========  ==========================================================
test_mode   scan_en      Behaviour
==========  ===========  ==========================================================
0           0            Functional mode. scan_out is held at 0, and scan_in is
                         ignored.
0           1            Not used.
1           1            Shift. The test clock muxes pass scan_clk to every
                         register, every clock gate is open, every internal reset
                         is held released, and scan_out carries the last register
                         of each chain.
1           0            Capture, on scan_clk. Not timed as a mode of its own.
==========  ===========  ==========================================================

scan_en drives the scan enable of every register and the test enable of every
clock gate through a buffer tree of its own. test_mode drives the three test
clock muxes, the reset synchronizers, the hclk reset and the gates of
scan_out.

7.3  Use in test
----------------

Scan replacement, the chains and the lockup latches are added by the layout
flow after synthesis. The synthesized netlist therefore has none of them, and
the final netlist is checked for equivalence with the RTL with test_mode and
scan_en held at 0. Pattern generation must use the final netlist of the
hand-off.

Only the shift mode is signed off. Capture uses scan_clk as well but is not
timed as a mode of its own, so test patterns must be simulated on the routed
netlist before use. The SRAMs are not scanned and must be treated as black
boxes by pattern generation.

The test clock muxes are plain multiplexers, so test_mode may change only
while the clocks it selects between are stopped or while the block's state is
of no further use. Because test_mode holds every internal reset released and a
scan load leaves every register at a pattern value, all three resets must be
asserted after test and before functional use, as in section 2.3.

=========================================
8  SRAM timing model and estimates
=========================================

The deskew SRAM has a Liberty view at the typical corner only (1.8 V, 25 C).
The flow and sign-off use that view at every corner and derate the macro's own
delays by 10%, early and late, in place of the 5% that the cells get (the
constraints and the flow settings). A derate is an allowance and not a
characterization, so the macro may be slower than modelled at ss_100C_1v60 and
faster at ff_n40C_1v95.

The figures that rest on the macro's model are therefore estimates. They are
listed below.

* The read path from dout0 to the capture registers in each wrapper, whose
  setup slack at both corners is in the NOIA-RAKE skew schedule, section 5
  (Clock targets). Read data leaves the macro after the falling edge of clk0,
  so this path has half a cycle.
* The setup and hold of address, data, chip select and write enable at the
  macro's pins, at every corner.
* The limit of 0.3 ns on capture after clk0. It follows from the model's hold
  of dout0 for 1 ns past the next rising edge, which static timing does not
  see (NOIA-RAKE design specification, section 4).
* The macro's timing at its address and mask pins. The model's tables end at
  an input slew of 0.04 ns, which no cell drives, so the model is used beyond
  its tables there, and these pins are held to the block's limit of 0.5 ns.
* The SRAM share of the power and IR-drop figures of section 6.2, for which
  each macro is taken at a fixed 4 mW.

Every SRAM input is launched and every SRAM output captured by registers in
the macro's wrapper, so no port path passes a macro. The port budgets of
section 3 and the Liberty views of the block do not rest on the macro's model.

======================
9  Hand-off views
======================

The Makefile builds the views listed below from the routed database.

================  ==============================================================
View              Content
================  ==============================================================
GDS               final layout of noia_rake, with the SRAM and cell layouts
LEF               abstract with signal pins, the met5 supply straps as pins,
                  and obstructions on every layer
Liberty           timing model of the block in the functional mode, one view
                  each at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
Netlist           final Verilog netlist, with scan chains and clock trees
SPEF              parasitics extracted from the routed design at the three
                  corners
SDC               constraints of the func and shift modes, one file per mode
Skew schedule     each scheduled group with its plan, its reason and its
                  measured latency, and the insertion delay of every clock
================  ==============================================================

The Liberty views are written with the functional constraints less the
driving cell, so they count from the block's pins. The SDC files take the
mean-arrival reference of section 3.1 from a helper of the sign-off
installation, which a chip flow without it must replace with the mean
insertion delay of the skew schedule.

==================
10  Open items
==================

Release 1.3.2 (run record R21) is the same ECO made again with the
corrections of four RTL defects (NOIA-RAKE design specification, sections
3.2, 3.7 and 3.9): its pins, outline and clock tree cells are release 1.2's,
its new registers hang on existing clock leaves, and clk_core's latest pin
is 3.424 ns at ss. Its timing views and skew schedule replace release
1.3.1's. Its open items are those below, the ECO's own goal on rerouted nets,
and the sample FIFO's write-reset guard (README, section 2). The rest of
this section describes release 1.3.1.

Release 1.3.1 (run record R15) is release 1.2's layout with the functional
ECO of the NOIA-RAKE design specification, section 11, as release 1.3 made
it (run record R14), and with the ECO's last repair stage made again, so
that every pin meets the slew limit. Its pins, outline and clock trees are
release 1.2's, so a chip built on release 1.2's abstract takes release
1.3.1's views without a new floorplan; the clock latencies of section 1.2
moved by a few picoseconds (clk_core's latest pin 3.387 ns at ss, against
3.384 ns in release 1.2 and 3.403 ns in release 1.3), so the timing views
and the skew schedule must be taken from release 1.3.1, not from release
1.3, whose layout differs in the change's corner. Its open items are kept in the README, section 2, and in
the project's list of pending items (``signoff/pending``): the utilization
over its target, and the base's open items (the first global route's
overflow, the tree stage's estimate of the clock wires), none of which
changes the views. Release 1.2 and 1.3.1 hold no spare cells, so a later
change is a functional ECO with new cells, not a metal-only one.

=============================
11  Derivative noia_rake8
=============================

The derivative noia_rake8 is the block at the planned four fingers per bank.
Its top module ``noia_rake`` has eight fingers, 0 to 3 in bank 0 and 4 to 7
in bank 1, and eight deskew SRAMs of the same macro, and its RTL includes
release 1.3's merged-path retirement (NOIA-RAKE design specification, section
12). ``make rake8`` builds it and its views beside the released block. It is
not signed off. Its layout figures here are those of release 2.3 (commit
9f3b8ae, run record R23) unless a figure names another run; the items that
stay open are listed in section 11.7. Release 2.3 carries the corrections of
releases 1.3.2 and 1.3.3 (NOIA-RAKE design specification, sections 2.3, 3.2,
3.7, 3.9 and 8), which releases 2.0 and 2.1 lack and of which release 2.2
has the first. It keeps their floorplan and flow, with soft blockages at the
band's west mouth and up to six clock buffers in a dump_early group's trim;
its netlist, placement, clock tree and pins are its own, so the chip takes
the pins from release 2.3's LEF view.

11.1  Differences from the released block
-----------------------------------------

The names of modules, ports and registers, the clocks and modes, the resets
and sequences of sections 2 and 4, the port budgets of section 3, the scan
ports and the supply domain are kept. The fingers, the SRAMs and the outline
grow, and the SRAMs are turned and stand in two rows of four against the
north and south edges, with the logic in a west plaza and in the band
between the rows (NOIA-RAKE design specification, section 12.4). The
parameters that differ are listed below.

==============================  ===========================  ===========================
Parameter                       Release 1.3.1 (R15)          noia_rake8, release 2.3 (R23)
==============================  ===========================  ===========================
Fingers                         6, three per bank            8, four per bank
Deskew SRAMs                    6, three rows of two         8, two rows of four turned
                                                             (R90 and R270)
Die                             2,083.80 x 1,498.72 um       2,410.86 x 1,729.92 um
                                (3.123 mm2)                  (4.171 mm2)
Core                            2,063.56 x 1,474.24 um       2,390.62 x 1,708.16 um
Cells after synthesis           44,173                       56,884
Scan chains                     8 of 1,082 to 1,083          8 of 1,357 to 1,358
                                registers                    registers
Spare cells                     none                         808 in 101 clusters
Power on the workload at tt     70.05 mW, ceiling 74.0 mW    101.92 mW, ceiling 90.6 mW
==============================  ===========================  ===========================

11.2  Ports and clock pins
--------------------------

The ports are those of the NOIA-RAKE port and register interface, section 1,
with the same 204 signal pins and widths, because no port holds a finger
index. Its section 9 (Derivative noia_rake8) gives what changes at them. The
count field of a symbol word (sym_data bits 29:26) runs from 0 to 8, and the
searcher port takes a report at most once every 24 clk_core cycles, not 20.

The clock and reset pins stand on the derivative's die as listed below (the
final DEF of release 2.3, run record R23; releases 2.0 to 2.2 had other
places for all but clk_core and scan_clk). A
position is the centre of the pin shape in um from the die's lower-left
corner. The met3 shapes are 0.80 x 0.30 um and
the met2 shapes 0.14 x 0.485 um.

==========  ===========  =====  =====  ==================
Pin         Active       Edge   Layer  Position (um)
==========  ===========  =====  =====  ==================
clk_core    rising edge  west   met3   y = 853.74
scan_clk    rising edge  west   met3   y = 856.46
clk_adc     rising edge  west   met3   y = 884.34
hclk        rising edge  north  met2   x = 60.03
rst_core_n  low          south  met2   x = 117.07
rst_adc_n   low          west   met3   y = 829.94
hresetn     low          north  met2   x = 368.23
==========  ===========  =====  =====  ==================

clk_core and scan_clk are fixed by the floorplan at the height of the band
between the SRAM rows, where the clock budget puts the root of clk_core. The
other pins are placed within their edge group. Every group keeps the edge
and layer of section 5.2, over the spans listed below. The positions follow
the derivative's outline, so the chip takes them from its LEF view.

=====  ===================================  ====  =====  ===================================
Edge   Ports                                Pins  Layer  Span on the edge (um)
=====  ===================================  ====  =====  ===================================
West   clk_core, scan_clk, clk_adc,         28    met3   y = 829.94 to 1,057.06, with
       rst_adc_n, adc_sample[23:0]                       adc_sample from y = 892.50
North  hclk, hresetn, ahb_*                 88    met2   x = 20.47 to 483.23, over the plaza
East   srch_*, sym_*                        69    met3   y = 774.18 to 995.86, facing the band
South  rst_core_n, test_mode, scan_en,      19    met2   x = 117.07 to 483.23, under the plaza
       scan_in[7:0], scan_out[7:0]
=====  ===================================  ====  =====  ===================================

11.3  Registers at eight fingers
--------------------------------

The map and fields are those of the NOIA-RAKE port and register interface,
section 6, with the differences of its section 9 (Derivative noia_rake8). No
field holds a finger index and no register holds a mask of fingers, so every
field keeps its width and only the finger-indexed range moves. The
finger-indexed registers and the event counters are listed below.

=============================  ==============  ====================  ====================
Register or field              Offset, bits    Six fingers           Eight fingers
=============================  ==============  ====================  ====================
FINGER_STATUS f                0x080 + 4f      f = 0 to 5,           f = 0 to 7,
                                               0x080 to 0x094        0x080 to 0x09C
First offset answering ERROR   after them      0x098                 0x0A0
ALLOC_COUNTS, ALLOC_EVENTS     0x03C, 0x040    8-bit fields,         unchanged
                                               saturating at 255
Symbol word count              sym_data 29:26  0 to 6                0 to 8
=============================  ==============  ====================  ====================

ID reads 0x52414B01 in both builds. Software tells them apart by reading
FINGER_STATUS 6 at 0x098, which answers OKAY only with eight fingers.

11.4  Power
-----------

The supplies and the SRAM supplies are those of section 6.1, with the met5
straps as supply pins fed at their west and east ends. In the derivative the
met5 straps stand in pairs, VGND and then VPWR 3.4 um above it, every
27.2 um, so that one pair lies over the supply sides of each turned SRAM
(NOIA-RAKE design specification, section 12.4). The IR-drop share of section
6.2 applies, with each of the eight SRAMs taken at 4 mW.

The derivative's ceiling is 90.6 mW on the workload at tt_025C_1v80. It is
release 1.3.1's 70.05 mW by unit (run record R15) with each unit scaled by
its count at eight fingers: the SRAMs and fingers by 8/6, the clock network
by the registers (10,852 against 8,660) and the repair, port and fill cells
by the synthesized cells (55,265 against 44,173). Run record R17 measured
the figures below on the frozen layout, run record R19 on release 2.0's
layout, run record R20 on release 2.1's, run record R22 on release 2.2's
and run record R23 on release 2.3's.

==============================  ================  ==================  ==================  ==================  ==================  ==================
Figure, workload at tt          Limit             Run record R17      Release 2.0 (R19)   Release 2.1 (R20)   Release 2.2 (R22)   Release 2.3 (R23)
==============================  ================  ==================  ==================  ==================  ==================  ==================
Power                           at most 90.6 mW   95.32 mW (missed)   99.85 mW (missed)   99.85 mW (missed)   97.66 mW (missed)   101.92 mW (missed)
Clock network                                     19.52 mW            23.27 mW            23.27 mW            21.40 mW            25.23 mW
Clock-power share               at most 0.18      0.196 (missed)      0.233 (missed)      0.233 (missed)      0.219 (missed)      0.248 (missed)
SRAMs, 4 mW each                                  32.00 mW            32.00 mW            32.00 mW            32.00 mW            32.00 mW
SRAMs, their views                                18.25 mW            18.25 mW            18.25 mW            18.25 mW            18.25 mW
Static IR drop per rail         3%                pass                pass                pass                pass                pass
==============================  ================  ==================  ==================  ==================  ==================  ==================

The SRAM figures rest on the macro's typical view and the 4 mW allowance, so
they are estimates (section 8). The miss lies mainly in the clock network,
which takes 23.27 mW in releases 2.0 and 2.1, 21.40 mW in release 2.2 and
25.23 mW in release 2.3, where the registers scale release 1.3.1's to about
16.1 mW. Release 2.3's tree builder made larger ungated upper levels (7.80
mW against release 2.2's 6.14), more doubled upper cells (2.48 against
2.12 mW) and late-leaf taps (1.15 against 0.74 mW), for a latest register
0.2 ns earlier (run record R23). By component on release 2.1 (run record
R20, section 5),
the tree builder's ungated upper levels take 5.81 mW, the 88 doubled upper
cells 2.73 mW, the 316 region copies of the clock gates 1.78 mW and the
late-leaf taps 1.33 mW, which together hold 7.57 of the 8.14 mW over
release 1.3.1's clock network scaled by the registers; the register clock
pins and the leaf wire scale as the allowance assumes.

11.5  Spare cells
-----------------

The derivative carries spare cells for metal-only changes, which the released
block does not (section 10). Each of the 101 clusters holds the cells listed
below (sky130_fd_sc_hd), 808 cells and 6,698 um2 in all, 0.77% of the
standard-cell area of release 2.3's layout.

================  =================  ======
Cell              In each cluster    Total
================  =================  ======
inv_2             2                  200
nand2_2           1                  100
nor2_2            1                  100
mux2_2            1                  100
buf_2             1                  100
sdfxtp_1          1                  100
conb_1, the tie   1                  100
================  =================  ======

Every input of a cluster, the flip-flop's D, SCD, SCE and CLK included, is
tied to the LO output of its conb_1, and every output is left open. The
spare flip-flops stay outside the scan chains, so a change that uses one
stitches it into a chain or clocks it from the nearest leaf (NOIA-RAKE
design specification, section 12.7). ``make rake8-spare-list`` writes the
hand-off file ``spare_cells.rpt`` from the final layout, with the name, cell,
place (lower-left corner in um), orientation and move of every spare, and
fails where a spare is missing or an input is not tied. On release 2.3's
layout it listed 808 of 808, each cluster whole and none moved by
legalization or repair. The clusters lie as listed below, by the place of
their conb_1, within bounds taken from the floorplan.

==========================  ===============================================  ========
Area                        Bounds (um)                                      Clusters
==========================  ===============================================  ========
West plaza                  x = 10.12 to 494.04, full core height            35
Band between the rows       y = 705.35 to 1,001.45, east of the plaza        29
Pair gaps, 80 um            x = 910.58 to 990.84 and 1,883.94 to 1,964.20    16
Back gap, 60 um             x = 1,407.38 to 1,467.40                         9
Strip above the north row   y = 1,684.55 to 1,719.04                         12
==========================  ===============================================  ========

11.6  Scheduled skew
--------------------

Each finger's dump_early group of clk_core is scheduled 1.0 ns +- 0.15 ns
ahead of the tree at ss_100C_1v60, and the measured latency of each of the
eight groups at both corners is given in the derivative's skew schedule,
section 3 (Measured latency), which ``make rake8-clock-targets`` writes from
the routed, extracted layout.

11.7  Open items
----------------

Release 2.3 is not signed off. The derivative's rows of the project's list
of pending items are listed below with release 2.3's figures (run record
R23) and release 2.2's. The insertion limit has had four attempts and the
power ceiling three, which the records R18 to R20 list; releases 2.2 and 2.3
kept the flow. The slew limit, open in release 2.0 with 9 pins over it, is
met in releases 2.1 to 2.3.

=============================  =====================================  =====================================  ===============
Item                           Release 2.3 (run record R23)           Release 2.2 (run record R22)           Limit
=============================  =====================================  =====================================  ===============
Insertion delay at ss          clk_core 4.576 ns, scan_clk 4.729 ns   clk_core 4.776 ns, scan_clk 4.961 ns   3.5 ns
Skew outside groups, clk_core  0.6003 ns                              0.714 ns                               0.6 ns
Clock-power share              0.248 of 101.92 mW                     0.219 of 97.66 mW                      0.18
Power on the workload at tt    101.92 mW                              97.66 mW                               90.6 mW
=============================  =====================================  =====================================  ===============
