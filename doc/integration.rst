.. =============================================================================
.. integration.rst : integration notes for the chip team
.. =============================================================================

###########################
NOIA-RAKE integration notes
###########################

.. contents::
   :depth: 1
   :local:

NOIA-RAKE is delivered as one hard block, ``noia_rake``, routed in sky130hd
with six fingers and six deskew SRAMs on met1 to met5. It
needs four clocks and three resets from the chip, a dual ADC on its west edge,
an AHB-Lite fabric on its north edge, and a searcher and the FEC decoder on its
east edge. The ports, registers and protocols are specified in the NOIA-RAKE
port and register interface, and the function in the NOIA-RAKE design
specification.

==========
1  Clocks
==========

The chip supplies the clocks listed below. The setup uncertainty of each clock
is 3% of its period and the hold uncertainty 50 ps, and the chip's jitter must
fit within them.

==========  ===========  ==========================================================
Clock       Frequency    Source and requirement
==========  ===========  ==========================================================
clk_core    81.92 MHz    chip PLL, five times the chip rate
clk_adc     32.768 MHz   forwarded by the dual ADC with the samples, asynchronous
hclk        50 MHz       AHB fabric clock, asynchronous
scan_clk    20 MHz       tester, used in shift only
==========  ===========  ==========================================================

No phase or frequency relation is needed between clk_core, clk_adc and hclk.
The core keeps up with clk_adc up to 40.96 MHz, half of clk_core. Every clock
must run while a reset is released, because each release passes through a
synchronizer.

=====================
2  Resets
=====================

2.1  Reset ports
----------------

Each domain has its own active-low reset, and each may be asserted alone at
any time. The requirements on the three ports are listed below.

==========  ==========  ===============================================================
Reset       Domain      Requirement
==========  ==========  ===============================================================
rst_core_n  clk_core    asynchronous, low for at least 100 ns, released in the block
rst_adc_n   clk_adc     asynchronous, low for at least 100 ns, released in the block
hresetn     hclk        low for at least 2 hclk cycles, released on an hclk edge
==========  ==========  ===============================================================

hresetn is not synchronized inside the block. The effect of each reset alone,
and the behaviour of every port while the logic behind it is in reset, are
given in the NOIA-RAKE port and register interface, section 7.

2.2  Power-up sequence
----------------------

The following order brings the block into operation.

1. Hold all three resets low and start the clocks.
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

2.3  First sample
-----------------

The sample present at the third rising clk_adc edge after both rst_adc_n and
rst_core_n are high is the first one taken. After a core reset it is timeline
0, and srch_epoch pulses one core cycle after it reaches the fingers. The
searcher measures its path delays in half-chips from that sample and from every
later pulse of srch_epoch, which repeats every 16,384 samples.

After an ADC break the timeline continues from where it stopped, but it has
lost the samples of the break. Every finger has been retired, so the searcher
must acquire its paths again against srch_epoch.

==================
3  Port budgets
==================

The block is timed with the external delays listed below, and the chip must
meet them at its side of each port. Port timing is counted from the mean clock
arrival at the block's port registers, except for adc_sample. The clk_adc pin
is the reference there, so the chip must route clk_adc and adc_sample from the
ADC to the block as a matched group.

===========================  ==========  ===============================  ===========
Ports                        Clock       External delay (ns)              Block (ns)
===========================  ==========  ===============================  ===========
adc_sample                   clk_adc     input 1.0 min, 10.7 max          18.90
ahb_* and hresetn            hclk        input and output 10.0            9.40
srch_*                       clk_core    input and output 6.1             5.74
sym_*                        clk_core    input and output 5.5             6.34
every port in shift          scan_clk    input and output 20.0            28.50
===========================  ==========  ===============================  ===========

The last column is the part of the period left to the block after the external
delay and the setup uncertainty. Every port is buffered at the block edge. The
block is timed with a sky130_fd_sc_hd__buf_2 driving each input and 20 fF on
each output. The block's clock insertion delay is at most 3.5 ns, and the chip's
trees must be balanced to the insertion given in the block's Liberty views.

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

Steps 5 and 6 of section 2.2 follow, and the searcher may then send reports.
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

======================
5  Hand-off views
======================

The Makefile builds the views listed below from the routed database. Timing
figures that depend on the SRAMs rest on the macro's typical-only model, derated
by 10%, and are estimates in that sense.

================  ==============================================================
View              Content
================  ==============================================================
GDS               final layout of noia_rake, with the SRAM and cell layouts
LEF               abstract with pins, blockages and the met5 power straps
Liberty           timing model of the block at ss_100C_1v60, tt_025C_1v80 and
                  ff_n40C_1v95
Netlist           final Verilog netlist, with scan chains and clock trees
SPEF              parasitics extracted from the routed design
SDC               constraints of the func and shift modes, one file per mode
Skew schedule     each scheduled group with its planned latency, its reason and
                  its measured latency at ss and ff
================  ==============================================================

==========================
6  Power and IR drop
==========================

The supply nets are VPWR and VGND, and the SRAMs' vccd1 and vssd1 join them
inside the block. The block's grid is fed where its met5 straps reach the east
and west edges, and the chip grid must connect there. Static IR drop inside the
block is held within 3% per rail, with each SRAM taken at 4 mW. That 3% is the
block's own share, from its met5 feed points to its cells and macros. The chip
grid's drop to those points adds to it, so the chip must budget its own share
such that the sum stays within the chip's limit.

=========
7  Scan
=========

The block has full scan in eight chains, from scan_in[7:0] to scan_out[7:0],
balanced to within one register. For shift, test_mode and scan_en are both 1.
scan_clk then drives every domain through the clock muxes at the roots, every
clock gate is open, and every internal reset is held released. scan_out is
gated by test_mode and is 0 in the functional mode, where test_mode and
scan_en must be 0. A chain that crosses from one clock tree to another passes
a lockup latch, so the chains shift at 20 MHz on one clock. The chain lengths
are reported by the stitching step after placement.

Only the shift mode is signed off. Capture (test_mode 1, scan_en 0) uses
scan_clk as well but is not timed as a mode of its own, so test patterns must be
simulated on the routed netlist before use. The SRAMs are not scanned and must
be treated as black boxes by pattern generation.
