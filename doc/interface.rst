.. =============================================================================
.. interface.rst : ports, registers, ordering and resets of NOIA-RAKE
.. =============================================================================

#######################################
NOIA-RAKE port and register interface
#######################################

.. contents::
   :depth: 1
   :local:

NOIA-RAKE takes 6-bit I/Q samples of two antennas from a dual ADC, path
reports from a searcher and register accesses over AHB-Lite. It returns one
combined symbol word per enabled data code every 320 clk_core cycles to the FEC
decoder. This document states everything that can be seen at the ports and
registers. The arithmetic behind the symbol words is given in the NOIA-RAKE
design specification, section 3.

==========
1  Ports
==========

The ports are listed below by edge. External delays are in ns. Port timing is
counted from the mean clock arrival at the port registers, except for
adc_sample, which is timed against the clk_adc pin because its clock is
forwarded with the data. In the shift mode every input and output has 20.0 ns
against scan_clk instead.

=================  =====  =====  ==========  ==============================
Port               Width  Dir.   Clock       External delay
=================  =====  =====  ==========  ==============================
**West**
clk_adc            1      in     (clock)     32.768 MHz from the ADC
rst_adc_n          1      in     none        asynchronous, active low
adc_sample         24     in     clk_adc     input 1.0 min, 10.7 max
clk_core           1      in     (clock)     81.92 MHz from the chip PLL
scan_clk           1      in     (clock)     20 MHz, shift only
**North**
hclk               1      in     (clock)     50 MHz from the AHB fabric
hresetn            1      in     hclk        input 10.0, active low
ahb_hsel           1      in     hclk        input 10.0
ahb_haddr          12     in     hclk        input 10.0
ahb_htrans         2      in     hclk        input 10.0, bit 0 unread
ahb_hwrite         1      in     hclk        input 10.0
ahb_hsize          3      in     hclk        input 10.0
ahb_hwdata         32     in     hclk        input 10.0
ahb_hready         1      in     hclk        input 10.0
ahb_hreadyout      1      out    hclk        output 10.0
ahb_hresp          1      out    hclk        output 10.0
ahb_hrdata         32     out    hclk        output 10.0
**East**
srch_valid         1      in     clk_core    input 6.1
srch_ready         1      out    clk_core    output 6.1
srch_data          32     in     clk_core    input 6.1
srch_epoch         1      out    clk_core    output 6.1
sym_valid          1      out    clk_core    output 5.5
sym_ready          1      in     clk_core    input 5.5
sym_data           32     out    clk_core    output 5.5
**South**
rst_core_n         1      in     none        asynchronous, active low
test_mode          1      in     none        0 in func, 1 in shift
scan_en            1      in     none        0 in func, 1 in shift
scan_in            8      in     scan_clk    input 20.0 in shift
scan_out           8      out    scan_clk    output 20.0 in shift
=================  =====  =====  ==========  ==============================

ahb_htrans[0] is not read, because BUSY is treated as IDLE. hresetn has the AHB
input budget and is checked for recovery and removal against hclk. scan_out is
gated by test_mode and is 0 in func.

==================
2  Sample input
==================

Every rising clk_adc edge carries one sample word, and there is no valid
signal. The fields of adc_sample are two's complement, as listed below.

==========  ===========================
Bits        Field
==========  ===========================
5:0         antenna 0, I
11:6        antenna 0, Q
17:12       antenna 1, I
23:18       antenna 1, Q
==========  ===========================

The core takes at most one sample every second clk_core cycle, so it keeps up
with clk_adc up to half the clk_core frequency (40.96 MHz), which is 25% above
nominal. A sample that finds the 8-word sample FIFO full is dropped, counted in
FIFO_OVERFLOW_COUNT and flagged in STATUS.FIFO_OVERFLOW. Which sample is
timeline 0 is given in section 7.4.

==================
3  Searcher port
==================

3.1  Reports
------------

A report is transferred at a rising clk_core edge where srch_valid and
srch_ready are both high. srch_data must stay stable while srch_valid is high
and the report is not accepted. srch_ready is high only while the core is out
of reset, CTRL.RUN is 1, no ADC break is in progress and the allocator is idle.
It is therefore low while the synchronized rst_adc_n is low, and after every
accepted report while that report is processed, which takes up to about 30
cycles. A retirement by the window monitor also holds it low until every finger
has been judged again. Reports are processed one at a time in the order
accepted. The report word is laid out as follows.

======  ==========  ==========================================================
Bits    Field       Meaning
======  ==========  ==========================================================
31      command     1 = add a path, 0 = retire a tag
30      antenna     antenna of the path (add only)
29:16   delay       14-bit delay in half-chips after the timeline-0 sample (add)
15:4    energy      12-bit unsigned path energy (add only)
3:0     tag         path tag
======  ==========  ==========================================================

A retire report uses only the tag. A path at delay d has its symbol boundaries
at the samples whose timeline value t gives (t - d) mod 128 = 0. The rules by
which an add is refused, taken as a duplicate, assigned or allowed to replace a
finger, and the counters that record each outcome, are those of the NOIA-RAKE
design specification, section 3.10. A finger starts at its path's next symbol
boundary, so an assignment takes effect within one symbol of its acceptance.

3.2  Timeline reference
-----------------------

srch_epoch is a one-cycle pulse in the cycle after the sample with timeline
value 0 is broadcast to the fingers. It pulses for the first sample after a
core reset and at every wrap of the timeline from 16,383 to 0, which is every
16,384 samples (500 us at the nominal rate). The searcher refers its delays to
it. An ADC break stops the timeline without resetting it, so srch_epoch
continues at the wrap, but the samples lost in the break shift the timeline
against the signal. The searcher must therefore measure its paths again after
an ADC break.

==================
4  Symbol output
==================

4.1  Symbol words
-----------------

A word is transferred at a rising clk_core edge where sym_valid and sym_ready
are both high. sym_valid is high whenever the output FIFO holds a word, and
sym_data does not change while sym_valid is high and the word is not accepted.
The symbol word is laid out as follows.

======  ==========  ==========================================================
Bits    Field       Meaning
======  ==========  ==========================================================
31:30   code        data code index, 0 to 3 for codes 1 to 4
29:26   count       number of contributing fingers, 0 to NUM_FINGERS (6)
25:22   sequence    symbol counter m[3:0]
21:11   I           11-bit two's complement
10:0    Q           11-bit two's complement
======  ==========  ==========================================================

Symbols leave in the order of the combiner's symbol counter m. Each symbol
gives one word per enabled code, in ascending code order, and all words of one
symbol carry the same sequence number and count. While C is constant a symbol
is due every 320 cycles, and it is emitted whether or not any finger
contributes, with a count of 0 and I and Q of 0 when none does. After a core
reset the combiner does nothing until the first sample is broadcast, so no
symbol is due, emitted, dropped or counted before it. The first symbol after a
core reset is the first whose combine instant is at or after timeline 0.

4.2  Output FIFO and stalls
---------------------------

The output FIFO holds 8 words, which is two symbols of four codes. With E codes
enabled it holds floor(8 / E) symbols. When a symbol is due and fewer than E
entries are free, it waits up to 63 cycles for room, and the whole symbol is
dropped if it has none then. STATUS.SYM_DROP is then set,
SYMBOL_DROP_COUNT counts, and the gap in the sequence numbers shows the loss
to the decoder. A symbol is never emitted in part.

sym_ready may stay low for a while without loss. With the FIFO empty when
sym_ready falls, C constant and the decoder taking a word in every cycle once
sym_ready is high again, no symbol is lost by a stall of at most::

   floor(8 / E) x 320 - 8 cycles      (632 cycles with four codes)

whatever its phase against the symbols. The wait lets the oldest symbol's
words, which may still be in production when the stall ends, drain before the
next symbol is dropped. A stall of at most 312
cycles is tolerated with four codes even when one symbol is waiting at its
start. Each step of C towards smaller values brings the next symbol forward by
2.5 cycles per half-chip and shortens these limits by as much.

====================
5  AHB-Lite slave
====================

5.1  Transfers
--------------

The slave decodes a 4 KB window on ahb_haddr[11:0]. A transfer is taken in its
address phase when ahb_hsel, ahb_htrans[1] and ahb_hready are all high. IDLE
and BUSY transfers, and cycles without a transfer, get a zero-wait OKAY
response. A transfer is a valid access when all of the following hold:

* ahb_hsize is 3'b010 (word),
* ahb_haddr[1:0] is 0,
* the offset is mapped (section 6),
* the core is not in reset, as seen by the hclk side.

Every other transfer gets a two-cycle ERROR response. In its first cycle
ahb_hreadyout is low and ahb_hresp is high, and in its second both are high.

5.2  Wait states and data
-------------------------

A valid access crosses into clk_core by a four-phase request and acknowledge
handshake. ahb_hreadyout is low from the first data-phase cycle until the
synchronized acknowledge is seen, and ahb_hresp stays low (OKAY) throughout.
Write data is taken from ahb_hwdata in the data phase, where the master holds
it stable through the wait states. For a read,
ahb_hrdata is valid in the cycle where ahb_hreadyout returns high, and is
meaningful only then. The number of wait states depends on the phase of the
two clocks and is about six hclk cycles. This figure is an estimate from the
synchronizer depths, and software must not rely on it. A new access waits
until the acknowledge of the previous one has returned to 0, which can add a
few more wait states to back-to-back accesses.

If the core enters reset while a valid access waits, the access ends with the
two-cycle ERROR response and its request is withdrawn. A write to a read-only
register is ignored and answered OKAY. Unused bits read 0 and ignore writes,
except in CODE_SELECT, which stores all 32 bits (section 6.2).

==================
6  Register map
==================

6.1  Map
--------

Every register is 32 bits wide, lives in clk_core and is reset by rst_core_n.
Offsets are in bytes. Any offset not listed, including FINGER_STATUS offsets
for fingers that do not exist, answers ERROR. With six fingers FINGER_STATUS
occupies 0x080 to 0x094, and 0x098 to 0x09C answer ERROR. The map is listed
below, with RO for read-only, RW for read-write and W1C for bits cleared by
writing 1.

=============  ===================  ======  ==========  ==========================================
Offset         Name                 Access  Reset       Content
=============  ===================  ======  ==========  ==========================================
0x000          ID                   RO      0x52414B01  block identifier
0x004          CTRL                 RW      0x00000000  run, counter clear, merge retirement
0x008          STATUS               W1C     0x00000000  sticky event bits
0x00C          COMBINE_DELAY        RW      0x00001000  combine delay C, half-chips
0x010          CODE_SELECT          RW      0x04030201  Walsh index of each data code
0x014          CODE_ENABLE          RW      0x0000000F  data codes emitted
0x018          SCRAMBLE_SEED        RW      0x000003FF  LFSR seed
0x01C          CARRIER_GAIN         RW      0x00000C08  carrier loop shifts
0x020          CODE_LOOP_THRESHOLD  RW      0x00001000  code loop threshold
0x024          LOCK_THRESHOLD       RW      0x00000200  lock detector threshold
0x028          ENGINE_CONTROL       RW      0x00000E02  pilot filter and compensation shifts
0x02C          OUTPUT_SHIFT         RW      0x0000000A  combiner output shift
0x030          TIMELINE             RO      0x00000000  current timeline value
0x034          FIFO_OVERFLOW_COUNT  RO      0x00000000  samples dropped at the sample FIFO
0x038          SYMBOL_DROP_COUNT    RO      0x00000000  symbols dropped at the output FIFO
0x03C          ALLOC_COUNTS         RO      0x00000000  allocator refusals and duplicates
0x040          ALLOC_EVENTS         RO      0x00000000  replacements and retirements
0x080 + 4f     FINGER_STATUS f      RO      0x00000000  status of finger f, f < NUM_FINGERS
=============  ===================  ======  ==========  ==========================================

6.2  Fields
-----------

The fields are listed below. A field not listed is unused.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Register
     - Bits
     - Reset
     - Field
   * - CTRL
     - 0
     - 0
     - RUN. While 1, reports are accepted. Writing 0 retires every finger.
   * - CTRL
     - 1
     - 0
     - CLEAR_COUNTS. Writing 1 clears every counter. Reads 0.
   * - CTRL
     - 2
     - 0
     - MERGE_RETIRE (from release 1.3). While 1, the window monitor also
       retires the weaker of two non-idle fingers on one antenna whose
       tracked delays lie within 1 of each other, and ALLOC_EVENTS.
       RETIRED_MERGED counts it (NOIA-RAKE design specification, section
       3.10). While 0, the block behaves as release 1.2. Release 1.2 reads 0
       here and ignores a write.
   * - STATUS
     - 0
     - 0
     - ADC_BREAK. Set in every cycle in which the synchronized rst_adc_n is
       low while the core is out of reset, and kept until cleared. This
       includes start-up, while rst_adc_n is still low after the core reset
       ends. A core reset alone does not set it.
   * - STATUS
     - 1
     - 0
     - FIFO_OVERFLOW. Set when a sample is dropped at the sample FIFO.
   * - STATUS
     - 2
     - 0
     - SYM_DROP. Set when a symbol is dropped at the output FIFO.
   * - COMBINE_DELAY
     - 13:0
     - 0x1000
     - C, the combine delay in half-chips after timeline 0.
   * - CODE_SELECT
     - 5:0, 13:8, 21:16, 29:24
     - 1, 2, 3, 4
     - Walsh indices of data codes 1, 2, 3 and 4.
   * - CODE_SELECT
     - 7:6, 15:14, 23:22, 31:30
     - 0
     - Reserved. Stored and read back as written, and not used by the
       fingers.
   * - CODE_ENABLE
     - 3:0
     - 0xF
     - Bit j-1 enables data code j.
   * - SCRAMBLE_SEED
     - 9:0
     - 0x3FF
     - LFSR state at chip 0 of every symbol.
   * - CARRIER_GAIN
     - 3:0
     - 8
     - KP, proportional shift.
   * - CARRIER_GAIN
     - 11:8
     - 12
     - KI, integral shift.
   * - CODE_LOOP_THRESHOLD
     - 15:0
     - 0x1000
     - THR of the code loop.
   * - LOCK_THRESHOLD
     - 15:0
     - 0x0200
     - LOCK_THR of the lock detector.
   * - ENGINE_CONTROL
     - 2:0
     - 2
     - ALPHA, pilot and noise filter shift.
   * - ENGINE_CONTROL
     - 12:8
     - 14
     - COMP_SHIFT, compensation shift.
   * - OUTPUT_SHIFT
     - 4:0
     - 10
     - Combiner output shift.
   * - TIMELINE
     - 13:0
     - 0
     - Timeline value that the next sample will carry, one more than that of
       the last sample broadcast.
   * - FIFO_OVERFLOW_COUNT
     - 7:0
     - 0
     - Samples dropped, saturating at 255.
   * - SYMBOL_DROP_COUNT
     - 7:0
     - 0
     - Symbols dropped, saturating at 255.
   * - ALLOC_COUNTS
     - 7:0, 15:8, 23:16, 31:24
     - 0
     - REFUSED_WINDOW, REFUSED_BUSY, DUPLICATE, UNKNOWN_TAG, each saturating at
       255.
   * - ALLOC_EVENTS
     - 7:0, 15:8
     - 0
     - REPLACED, RETIRED_WINDOW, each saturating at 255.
   * - ALLOC_EVENTS
     - 23:16
     - 0
     - RETIRED_MERGED (from release 1.3), fingers retired on a merged mark,
       which only a judgement made while CTRL.MERGE_RETIRE was 1 sets,
       saturating at 255. A finger that leaves the window and is merged in
       the same judgement counts as RETIRED_WINDOW only. Release 1.2 reads 0
       here.
   * - FINGER_STATUS f
     - 1:0
     - 0
     - State, 0 IDLE, 1 PENDING, 2 ACTIVE.
   * - FINGER_STATUS f
     - 2, 3, 7:4
     - 0
     - Locked, antenna, tag.
   * - FINGER_STATUS f
     - 21:8
     - 0
     - Tracked delay in half-chips.

While a finger is IDLE only its state is meaningful, and the other fields keep
the values of its last path (0 after a core reset).

A read returns the value of the whole register in one clk_core cycle. A write
takes effect in the cycle the core applies it, except that CODE_SELECT,
SCRAMBLE_SEED, CARRIER_GAIN, CODE_LOOP_THRESHOLD and LOCK_THRESHOLD reach the
fingers up to one cycle later. These registers, ENGINE_CONTROL and OUTPUT_SHIFT
act on every unit without waiting for a symbol boundary, so a symbol in
progress can mix old and new values. They are meant to be written while
CTRL.RUN is 0. A change of CODE_ENABLE acts from the next symbol started.
COMBINE_DELAY may be changed in traffic (section 8).

==============
7  Resets
==============

7.1  Reset of one domain alone
------------------------------

Each of the three reset ports may be asserted alone at any time. The effect of
each is listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect of this reset alone
   * - rst_core_n
     - Every finger, the engine, the combiner, the allocator and every register
       return to their reset values. The timeline returns to 0, the output
       FIFO and every slot valid bit are cleared, and the counters read 0. The
       sample FIFO write side is held empty, with no writes and no overflow
       counting, until the first-sample rule releases it. The hclk side is not
       reset, but it answers ERROR to valid accesses (section 7.2).
   * - rst_adc_n
     - The sample FIFO write side is held empty. The core acts on its own
       synchronized copy of the port, and while that copy is low it flushes
       the FIFO read side, holds every finger retired, clears every slot valid
       bit and sets STATUS.ADC_BREAK. srch_ready is low. The timeline stops
       and keeps its value.
       Registers, counters, the combiner's counter and the output FIFO keep
       their contents, so the symbols already due are still emitted.
       The next symbol falls due with the first sample after the break, or at
       a write of C.
   * - hresetn
     - The AHB slave and the hclk half of the register bridge reset. A write
       whose request the core has already seen completes with its own address
       and data. One that the core has not seen is dropped. Core registers keep
       their values.

7.2  Ports while the logic behind them is in reset
--------------------------------------------------

No port accepts a transfer while the logic behind it is in reset. The ports
then behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Port
     - Behaviour
   * - srch_ready
     - Low while the core is in reset.
   * - sym_valid
     - Low while the core is in reset. Words in the output FIFO are lost.
   * - srch_epoch
     - Low while the core is in reset.
   * - adc_sample
     - Ignored while rst_adc_n or rst_core_n is low, and until the first
       sample after both are high (section 7.4).
   * - AHB while the core is in reset
     - Every valid access answers ERROR while the hclk side sees the core in
       reset. The hclk side sees the core reset through a two-flop
       synchronizer. An access that meets the start of a core reset also ends
       with ERROR (section 7.3). After rst_core_n rises, the core's internal
       reset is released on the second clk_core edge, and the hclk side sees
       the release two hclk edges later, about 65 ns after rst_core_n rises.
       Accesses whose address phase is sampled after that are served. An
       access sampled at that edge may get either response.
   * - AHB while hresetn is low
     - ahb_hreadyout is high and ahb_hresp is OKAY, and transfers are ignored.
       A transfer in the first hclk cycle after hresetn rises is taken, because
       hresetn is not synchronized inside the block. If a write was in flight
       when hresetn fell, a valid access waits until its acknowledge has
       returned to 0.

7.3  Writes caught by a reset
-----------------------------

A write caught by either reset is done in full or not at all. The outcomes are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Write
     - Response
   * - hresetn asserted after the core saw the request
     - done, with its own address and data
     - none, the bus is in reset
   * - hresetn asserted before the core saw the request
     - dropped
     - none, the bus is in reset
   * - rst_core_n asserted, and the hclk side sees the acknowledge first
     - done, then reset with every register
     - OKAY
   * - rst_core_n asserted, and the hclk side sees the core reset first, or
       both in one cycle
     - not applied, or applied and then reset with every register
     - ERROR

Because the core acts only on a request that rises after its own reset
release, no write issued before a core reset can land after it. After any core
reset every register holds its reset value, whichever response was given.

7.4  First sample
-----------------

The sample present at the third rising clk_adc edge after both rst_adc_n and
rst_core_n are high is the first sample written into the FIFO. The first two
edges clock the write side's reset synchronizer. After a core reset that
sample is timeline 0, and srch_epoch pulses in the cycle after it is broadcast.
After a reset of rst_adc_n alone it takes the next value of the stopped
timeline. An edge that falls close to the rise of the later reset may or may
not count as the first, as in any synchronizer.

7.5  Reset pulse width
----------------------

The minimum pulse widths are listed below. Every clock must run during the
pulse.

==========  ====================  ============================================
Reset       Minimum width         Reason
==========  ====================  ============================================
rst_core_n  100 ns, and more      more than three periods of every clock that
            than three clk_adc    samples it, so every synchronizer sees it
            periods               and the sample FIFO's write side clears its
                                  pointer before its release (NOIA-RAKE
                                  design specification, section 3.2)
rst_adc_n   100 ns, and more      as for rst_core_n
            than three clk_adc
            periods
hresetn     2 hclk cycles         asynchronous reset of the hclk logic, released
                                  on an hclk edge
==========  ====================  ============================================

===============================
8  Ordering and conflicts
===============================

Where two requests can meet on one address or resource, the outcome is stated
below, or that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - Searcher report and finger start
     - A command from the allocator reaches the finger one cycle after the
       allocator issues it and takes priority over the finger's own step in
       that cycle. An assignment or a retirement cancels every finger stage in
       flight (sample input, derotation, despreading, dump load and both loop
       updates), so nothing of the old path reaches the dump registers or the
       loops. A dump already loaded into the dump registers stays pending and
       is written, so the last complete symbol of the old path is still
       combined. An assigned finger returns to PENDING and starts at the new
       path's next symbol boundary. A PENDING finger counts as non-idle for
       the duplicate and retire rules.
   * - Two reports for one path
     - The second is a duplicate when a non-idle finger has its tag, or has
       its antenna and a tracked delay within 1 half-chip of its delay. It
       changes nothing and ALLOC_DUPLICATE counts. Reports are handled one at
       a time in the order accepted.
   * - Dumps of several fingers in one cycle
     - The engine serves them lowest finger index first, each within 9 x
       NUM_FINGERS + 14 cycles of its dump (68 with six fingers, 86 with eight,
       104 with ten). The order is free for the outputs, because every
       slot is written long before its symbol is due.
   * - Engine write and combiner read of one SRAM
     - The slot plan separates them. Writes use cycles with slot_phase 0 and
       reads cycles with slot_phase 1, so they never meet and the order is
       free.
   * - Set and clear of one slot valid bit
     - In the same cycle the clear wins. A bit set while its symbol is being
       combined is not included in that symbol and is cleared with the others
       when the symbol ends. A bit set after that is the limit of operation
       stated below.
   * - AHB write and hardware update of STATUS
     - A hardware set and a write of 1 to the same bit in one cycle leave the
       bit set. While an ADC break lasts, ADC_BREAK cannot be cleared.
   * - CLEAR_COUNTS and a counter increment
     - A clear and an increment of one counter in one cycle give 1.
   * - Register read and hardware update
     - The read returns the value before or after the update, all fields
       from one cycle. The order is free.
   * - COMBINE_DELAY written in traffic
     - The combiner follows its own symbol counter, so the new C only moves
       the wait for the next symbol. Every symbol is emitted exactly once and
       in order. Raising C delays the next symbol. C is taken modulo 16,384,
       so a raise that would put the next symbol more than 8,192 half-chips
       ahead acts as a lowering by 16,384 less the raise. Lowering C makes about
       (old C - new C) / 128 symbols due at once. They are emitted back to
       back, with a count of 0 unless a finger has already written them, or
       dropped whole where the output FIFO lacks room, as it does when
       sym_ready is low. This holds from the first sample after a core reset,
       whose C sets the counter, so a first write of C after that sample acts
       in the same way. The next report is checked against the new window,
       and a finger whose tracked delay lies outside it is retired and counted
       in ALLOC_EVENTS.RETIRED_WINDOW.
   * - Window monitor retirement and the dump of the symbol just ending
     - A code-loop step can take a finger out of the window at the edge that
       ends one of its symbols. Whether that symbol is dumped before the
       monitor retires the finger depends on the monitor's phase, so the
       words of that symbol may or may not include the finger. The order is
       free, and the testbench masks the count, I and Q of those words.
   * - Merged-path retirement and the dump of the symbol just ending
     - As for a window retirement: whether the symbol that ends while a
       merged finger waits for the monitor includes that finger depends on
       the monitor's phase. The order is free, and the testbench masks the
       count, I and Q of those words.
   * - A searcher report and the monitor's finding of a merged finger
     - The report is checked against the fingers as they stand when the
       allocator takes it. In the cycle in which the monitor finds a merged
       finger, srch_ready may already be high, so a report taken then, and
       one that retires the merged finger's tag, may act before or after
       the merged retirement: the order is free. Once the finding is made,
       srch_ready stays low until the retirement, and a report taken before
       it that decides in the meantime clears the mark as every action does.
   * - CTRL.MERGE_RETIRE written while the monitor judges
     - A judgement takes the value that CTRL holds in the cycle of its
       measure stage, so the write acts from the judgement whose measure
       stage follows the cycle in which CTRL takes it. Which finger that is
       depends on the monitor's phase. A mark once set stands until the next
       action: clearing the bit while a merged finger waits does not cancel
       its retirement, which is counted in RETIRED_MERGED, unless a report
       taken before the finding decides first. That decision is an action,
       which clears every mark, and the finger is then judged again with the
       bit as CTRL holds it.
   * - CTRL.RUN written 0, or an ADC break, and a report
     - A report still being processed when RUN falls or the break starts is
       dropped without counting. Every finger is retired and srch_ready stays
       low until RUN is 1 again and the break has ended.
   * - ADC break and engine writes
     - The engine takes every pending dump and drops it, and every slot valid
       bit is held cleared while the break lasts. A clear wins over a set in
       the same cycle.

A slot valid bit is cleared only when the combiner handles its symbol. A bit
that the engine sets after the combiner has passed that symbol stays set, and
the slot is combined 128 symbols later, in the wrong symbol. This is a limit of
operation, which the design does not detect. It cannot occur while every
non-idle finger keeps the window rule of the NOIA-RAKE design specification,
section 3.10::

   ((C - d) mod 16384) in [256, 16256]      (d: tracked delay of the finger)

The rule leaves at least 128 half-chips (320 cycles) between the last sample
of a symbol and its due time, against at most about 110 cycles for the dump,
the engine and the write. The allocator admits only reports that keep it and
retires a finger that leaves it. A dump already loaded is still written after
the retirement, so software must also keep the rule when it moves C, by steps
of at most 64 half-chips (NOIA-RAKE integration notes, sections 4.2 and 4.3).

===============================
9  Derivative noia_rake8
===============================

The derivative noia_rake8 has eight fingers, 0 to 3 in bank 0 and 4 to 7 in
bank 1 (NOIA-RAKE design specification, section 12). Its ports, timing,
protocols, resets and ordering are those of sections 1 to 8, with
CTRL.MERGE_RETIRE and ALLOC_EVENTS.RETIRED_MERGED as in release 1.3. What
differs at the ports and registers is listed below.

==================================  ====================  ====================
Item                                Six fingers           Eight fingers
==================================  ====================  ====================
FINGER_STATUS f                     f = 0 to 5            f = 0 to 7
FINGER_STATUS offsets               0x080 to 0x094        0x080 to 0x09C
First offset after them (ERROR)     0x098                 0x0A0
Count field of a symbol word        0 to 6                0 to 8
Least time between two reports      20 clk_core cycles    24 clk_core cycles
Window monitor round                6 clk_core cycles     8 clk_core cycles
==================================  ====================  ====================

No port and no register field holds a finger index, so every field keeps its
width. The count field (bits 29:26) holds up to 8 in its four bits, and the
allocator's counters stay 8 bits wide and saturate at 255. ID reads
0x52414B01 in both builds. Software that must tell them apart can read
FINGER_STATUS 6 at 0x098, which answers OKAY only with eight fingers.

The limit of operation of section 8 holds with the same window rule. At eight
fingers the dump, the engine and the write of a symbol take at most about 90
cycles, against at least 320 cycles that the rule leaves before the symbol is
due.
