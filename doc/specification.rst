.. =============================================================================
.. specification.rst : design specification of the NOIA-RAKE block
.. =============================================================================

##############################
NOIA-RAKE design specification
##############################

.. contents::
   :depth: 1
   :local:

=====================
1  Function and rates
=====================

NOIA-RAKE is the dual-antenna rake receiver of a vehicle satellite and
terrestrial CDM TV chip. It despreads one pilot code and up to four data codes
at 16.384 Mcps with spreading factor 64. Samples of two antennas arrive as
6-bit I/Q, two per chip, and cross into the core clock through an asynchronous
FIFO. Two banks of fingers take either antenna at any code phase. A shared
symbol engine compensates and weights the finger symbols, one deskew SRAM per
finger aligns the paths in time, and a maximal-ratio combiner emits one
symbol per enabled data code every 320 core cycles. A finger allocator assigns
and retires fingers from the path reports of an external searcher.

The block is implemented flat, as the single level ``noia_rake``, in sky130hd
with the sky130 SRAM macros. The RTL parameter FINGERS_PER_BANK sets the number
of fingers per bank. It may be 3 to 5 and is 3 as built (section 3.1), and
NUM_FINGERS is twice its value. Fingers 0 to FINGERS_PER_BANK - 1 form bank 0
and the others form bank 1, so the block has six fingers, 0 to 2 in bank 0 and
3 to 5 in bank 1. Every finger has its own deskew SRAM, so the macro count
follows the parameter while the output rate does not. The derivative
noia_rake8 of section 12 is the same block with four fingers per bank.

The main rates follow from the chip rate and are used throughout this
specification.

===============================  ==========================================
Quantity                         Value
===============================  ==========================================
Chip rate                        16.384 Mcps
Samples per chip and antenna     2 (one per clk_adc cycle)
Core cycles per chip             5
Core cycles per sample           2.5 on average
Symbol                           64 chips, 128 half-chips, 3.90625 us
Symbol in core cycles            320
Timeline period                  16,384 half-chips, 128 symbols, 500 us
Deskew depth                     128 symbols per data code
Combine window                   16,000 half-chips (488 us)
Output rate                      one word per enabled code every 320 cycles
===============================  ==========================================

The combine window of section 3.10 spans 16,000 half-chips, so two paths up to
488 us apart are aligned, which covers the required 470 us.

==============================
2  Clocks, modes and resets
==============================

2.1  Clocks
-----------

The block has four clocks, each entering at a port of the same name, which is
also its SDC name. Setup uncertainty is 3% of each period and hold uncertainty
is 50 ps for every clock.

==========  ===========================  ===========  ===========  ===========  ======
Clock       Source                       Frequency    Period (ns)  Setup (ns)   Mode
==========  ===========================  ===========  ===========  ===========  ======
clk_core    chip PLL                     81.92 MHz    12.207       0.366        func
clk_adc     forwarded by the dual ADC    32.768 MHz   30.517       0.916        func
hclk        AHB fabric                   50 MHz       20.000       0.600        func
scan_clk    tester                       20 MHz       50.000       1.500        shift
==========  ===========================  ===========  ===========  ===========  ======

clk_adc and hclk are asynchronous to clk_core and to each other.

Each functional clock passes a test clock mux (``rake_clock_mux``) at the root
of its tree. The mux selects scan_clk when test_mode is 1.

2.2  Modes
----------

The block has two modes. In ``func`` test_mode and scan_en are 0. In ``shift``
test_mode and scan_en are 1, and every register of the block shifts on
scan_clk. Each mode has its own constraint file.

2.3  Resets
-----------

Each domain has its own active-low reset port. An asynchronous assertion is
used only where every register that receives it is reset with it. Logic that
keeps running in another domain acts on a two-flop synchronized copy of the
reset, at an edge of its own clock. The reset paths are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Reset path
     - Mechanism
   * - rst_core_n into clk_core
     - Asserted asynchronously and released through a two-flop clk_core reset
       synchronizer (``rake_reset_sync``).
   * - rst_core_n and rst_adc_n into clk_adc
     - The two ports are combined by an AND gate ahead of the clk_adc reset
       synchronizer of the FIFO write side (``wr_rst_n``). Either reset stops
       the writes and empties the write side (section 3.2), and the write
       side is the only clk_adc logic.
   * - ``wr_rst_n`` into clk_core
     - A two-flop data synchronizer of the level and one register for its
       release (``write_running``, section 3.2), which the core reset sets
       to 0. The read side stops and resumes its pops on it synchronously.
   * - rst_adc_n into clk_core
     - A two-flop data synchronizer (``rake_sync``) of the port level, which
       the core reset sets to 1, the level of a running ADC. While
       the synchronized level is low the core flushes the FIFO read side,
       holds every finger retired, clears every slot valid bit and sets
       STATUS.ADC_BREAK, all synchronously.
   * - core reset into hclk
     - A two-flop hclk synchronizer of the core's internal reset gives the
       flag ``core_in_reset``. The AHB slave acts on it synchronously.
   * - hresetn into hclk
     - Used directly as the asynchronous reset of the hclk logic. The fabric
       releases it on an hclk edge, and it is timed as an hclk input with
       recovery and removal checks.
   * - test_mode
     - Holds every internal reset released, so that shift is not disturbed.

What a reset of one domain alone does at the ports is stated in the NOIA-RAKE
port and register interface, section 7.

=========================
3  Units and pipeline
=========================

3.1  Data flow
--------------

The sample path runs west to east. Samples cross into clk_core through the
sample FIFO, are broadcast to every finger with their timeline value, and are
despread there. The symbol engine compensates each finger's symbol dump and
writes it into that finger's deskew SRAM, and the combiner reads the SRAMs and
sums the aligned symbols per code. Searcher reports enter from the east into the
allocator, which configures the fingers. The units are listed below with the
cell counts estimated in the architecture plan.

=====================  ===========  ============================================  ==========
Unit                   Count        Function                                      Est. cells
=====================  ===========  ============================================  ==========
Sample FIFO            1            8 x 24-bit FIFO, Gray pointers, overflow      700
Timeline               1            14-bit half-chip counter, srch_epoch          200
Finger                 NUM_FINGERS  code, NCO, loops, seven despreaders, lock     3,300 each
Symbol engine          1            pilot filter, weight, compensation, writes    4,000
Deskew RAM wrapper     NUM_FINGERS  SRAM with launch and capture registers        150 each
Combiner               1            schedule, valid bits, weighted sum, FIFO      2,500
Allocator              1            searcher port, assign, replace, retire        1,500
AHB slave and bridge   1            AHB-Lite slave, request/acknowledge bridge    1,000
Register file          1            control and status registers                  2,000
Clocks and resets      1            clock muxes, reset synchronizers, gates       200
=====================  ===========  ============================================  ==========

With FINGERS_PER_BANK = 4 the estimate is about 39,700 cells. The parameter
is set after the first synthesis to the value whose cell count comes nearest
40,000. That synthesis (run record R01 First synthesis and the finger count)
gave the counts below, SRAM macros included and scan flops not yet in.

================  ===========  ===================
FINGERS_PER_BANK  Cells        Distance to 40,000
================  ===========  ===================
3                 40,797       +797
4                 52,276       +12,276
5                 63,376       +23,376
================  ===========  ===================

FINGERS_PER_BANK is therefore 3, which gives six fingers, six deskew SRAMs and
a valid bitmap of 6 x 128 bits. The finger and the combiner came out above
their estimates (about 4,300 and 6,900 cells at 4), the combiner mainly through
the slot valid bits of section 3.9. The RTL and the reference model still take
3 to 5. The floorplan of section 6 is made for six SRAMs, and its script
accepts only a macro count that fills three rows of equal length, so 4 and 5
would need a new floorplan. The derivative noia_rake8 is built at 4 on a
floorplan of its own (section 12).

In the formulas of this section ``>>>`` is an arithmetic shift right, which
rounds towards minus infinity, and ``<<<`` and ``<<`` are shifts left.
``satN(x)`` limits x to the range of an N-bit two's complement number. ``|x|``
is the absolute value. Intermediate results are exact, in a width large enough
for their operands, unless a width is given.

3.2  Sample FIFO and timeline
-----------------------------

The FIFO holds 8 words of 24 bits. Its write side runs on clk_adc under
``wr_rst_n``. At every rising clk_adc edge out of reset, the write side stores
adc_sample at the write pointer and advances the pointer, unless the FIFO is
full. The pointer is a 4-bit count with a wrap bit, held in a register as its
Gray code, from which the binary count is decoded (release 1.2 registers the
binary count and its Gray code side by side). The FIFO is full when the write
pointer minus the read pointer equals 8, with the read pointer's Gray code
synchronized by two clk_adc flops. A sample that finds the FIFO full is
dropped, and an overflow toggle flips.

The write side leaves reset on the third rising clk_adc edge after both
rst_adc_n and rst_core_n are high. Edges 1 and 2 clock the reset synchronizer,
and the sample present at edge 3 is the first one written.

The read side runs on clk_core. The write pointer's Gray code is synchronized by
two clk_core flops, and the FIFO is empty when the two Gray codes are equal. At
each rising edge the read side pops one word if the FIFO is not empty, it did
not pop in the previous cycle, and no flush is in progress. A pop registers the
word (sample), raises sample_valid for one cycle, registers the current timeline
value with it and advances the timeline by one, modulo 16,384. Pops are
therefore at least two cycles apart, while the average need is one per 2.5
cycles. The registered sample, sample_valid and timeline value form the
broadcast to every finger.

The core synchronizes the overflow toggle through two flops and counts its
changes in FIFO_OVERFLOW_COUNT, which saturates at 255. While the synchronized
rst_adc_n is low the read side holds its pointer and Gray code at 0 and does not
pop. The timeline then stops with its value and continues when samples resume.
Only rst_core_n returns the timeline to 0.

The write side's reset stops the writes at once. It returns the write pointer
and its Gray code to 0 in one step, but only at the third rising clk_adc edge
at which the reset is low (two to three clk_adc periods after its assertion, 61
to 92 ns at 32.768 MHz), and it clears the overflow toggle. The read side takes
the write side's reset as a level through a two-flop clk_core synchronizer and
one more register for its release (write_running). write_running falls two
edges after the reset reaches the synchronizer, or three if the first stage
resolves late: with the crossing bound of section 5 that is at most 49 ns after
the assertion, before the cleared pointer can leave the pointer synchronizer,
which is at least two clk_adc periods and one clk_core period after it (73 ns
at 32.768 MHz, 61 ns at 40.96 MHz). write_running rises three edges after the
write side's release. The minimum width of rst_adc_n and of rst_core_n, 100 ns
and more than three clk_adc periods (NOIA-RAKE port and register interface,
section 7.5), puts at least three rising clk_adc edges inside the pulse, so the
pointer is cleared before the pin's release and at least two clk_adc periods
before the write side's release, and the cleared pointer has crossed before
write_running rises. A shorter pulse may leave the pointer as it was, or clear
it at the write side's release, while the read side restarts from 0. While
write_running is low the read side does not pop and holds its pointer and Gray
code at 0. A pop therefore never acts on a pointer that the reset changed. The
pop depends only on registers of the read side's own clock, so a pop and the
timeline step that goes with it are taken at the same edge or not at all, and
every broadcast sample carries the timeline value one more than the sample
broadcast before it, across an ADC break too, until a core reset. Release 1.2
has no such guard. srch_epoch is a registered copy of sample_valid with a
timeline value of 0.

3.3  Finger
-----------

A finger is IDLE, PENDING or ACTIVE. It holds an antenna select, a 14-bit
delay in half-chips, which the code loop tracks, and a 4-bit path tag. An
assignment from the allocator, which may replace a running path, moves it to
PENDING and loads the three fields. It also clears the accumulators, nco_phase,
nco_freq, integ, dll_acc, lock_cnt, the skip and repeat requests and the ignore
flag, and sets the first flag. A retirement returns the finger to IDLE and
discards the partial symbol. Either command cancels every stage in flight, and
a dump that the engine has not yet taken stays pending and is still written
(NOIA-RAKE port and register interface, section 8).

Each finger registers the allocator's commands and their fields at its input,
so a command acts one cycle after the allocator issues it. Each finger also
keeps its own registered copy of CODE_SELECT, SCRAMBLE_SEED, CARRIER_GAIN,
CODE_LOOP_THRESHOLD and LOCK_THRESHOLD. Both kinds of register keep the wide
fan-out across the die off the finger's own timing paths.

The finger works on the sample strobe, never on a free-running schedule,
because clk_adc is asynchronous to clk_core. Edges are counted from the edge k
at which the finger samples sample_valid = 1. The position of a sample within
its path is ``pos = timeline - delay``, modulo 16,384, and ``pos[13:7]`` is its
symbol index. That index numbers the same transmitted symbol alike in every
finger. The cycle schedule is given below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Action
   * - k
     - If the finger is not IDLE, pos is formed from the broadcast timeline. A
       PENDING finger becomes ACTIVE when pos[6:0] = 0 and processes the
       sample. An ACTIVE finger processes the sample unless ignore_next is set,
       in which case it clears ignore_next and processes nothing. Processing
       registers the I and Q of the selected antenna (x), pos and x_valid.
   * - k+1
     - The sample is derotated with the sine and cosine registered at edge k,
       and nco_phase takes the table phase just used. If pos is the symbol's
       end, a pending code-loop request is applied (section 3.5).
   * - k+2
     - The derotated sample (y) is despread into the accumulators. At the
       symbol's end dump_now is raised.
   * - k+3
     - The dump registers copy the accumulators, which clear. dump_symbol takes
       pos[13:7], dump_first takes the first flag, which clears, and
       dump_pending is set. This is the dump edge, edge 0 of the carrier loop.

The symbol's end is pos[6:0] = 127, or 126 while skip_pending is set. The
derotator uses the 6-bit sample components and the 8-bit signed table values::

   sum_i = xI*cos + xQ*sin
   sum_q = xQ*cos - xI*sin
   yI    = sat8((sum_i + 32) >>> 6)
   yQ    = sat8((sum_q + 32) >>> 6)

Despreading uses the chip number ``c = pos[6:1]`` and one of two rules. A code
bit of 1 negates the sample::

   pos even:  acc_j += code_j[c] ? -y : +y      for j in pilot, d1, d2, d3, d4
   pos odd:   late  += pilot[c] ? -y : +y
              early += pilot[(c + 1) mod 64] ? -y : +y

There are seven despreaders (pilot, four data codes, early and late), each with
a 14-bit signed accumulator for I and one for Q. A symbol adds 64 samples of at
most 128 in magnitude, so no accumulator overflows. The finger passes to the
engine dump_pending, dump_first, dump_symbol and the pilot and data dumps, and
the engine's take strobe clears dump_pending. Its status (state, antenna, tag,
tracked delay, locked) goes to the register file.

3.4  Carrier loop
-----------------

The carrier loop runs from the pilot dump through a discriminator, a
proportional-integral filter, the NCO and the sine and cosine table to the
derotator. Edges are counted from the dump edge. KP and KI are the fields of
CARRIER_GAIN::

   edge 1:      disc      = sat16((P_I * P_Q) >>> 10)
                v         = disc <<< 8                        (24-bit signed)
                (v >>> KI) and (v >>> KP) registered
   edge 2:      integ    <= sat24(integ + (v >>> KI))
                nco_freq <= sat24(integ_new + (v >>> KP))     (integ_new: the value integ takes)
   every edge:  table_phase <= nco_phase + nco_freq           (24 bits, wrapping)
                table_reg   <= {cos_t(i), sin_t(i)},  i = (nco_phase + nco_freq)[23:16]

The table has 256 entries, rounded with Python's ``round()``::

   cos_t(i) = round(127 * cos(2*pi*i/256))
   sin_t(i) = round(127 * sin(2*pi*i/256))

The table is generated into an RTL file by a committed generator, and the file
says so. Because table_reg is refreshed on every clk_core cycle, the loop does
not wait for a sample strobe, and the six-cycle bound holds as shown below.

======  ============================================================
Edge    Event
======  ============================================================
0       pilot dump registered (dump edge)
1       discriminator formed, filter steps registered
2       integ and nco_freq registered
3       table_reg registered with the new frequency
3 to 5  first sample strobe at or after edge 3
4 to 6  that sample derotated with the new phase
======  ============================================================

Pops are two or three cycles apart, so a strobe falls on edge 3, 4 or 5, and
its derotated sample is registered by edge 6. A concurrent assertion in the
finger checks after every dump edge that a sample is derotated with a table
registered at edge 3 or later by edge 6. The discriminator multiplier is the
longest stage of the loop. The pilot dump registers (P_I, P_Q) of each finger
are therefore clocked early as the scheduled group dump_early (section 7). The
path into them is a plain copy from the accumulators, so it repays the time
within the loop.

3.5  Code loop and lock detector
--------------------------------

At edge 1 after a dump the code loop registers the early-late error, and at
edge 2 it updates a 20-bit signed accumulator. THR is CODE_LOOP_THRESHOLD::

   err     = (|L_I| + |L_Q|) - (|E_I| + |E_Q|)
   dll_acc = dll_acc + err
   if dll_acc >  THR:  repeat_pending <= 1,  dll_acc <= 0
   elif dll_acc < -THR: skip_pending <= 1,   dll_acc <= 0

The error is at most 16,384 in magnitude and THR at most 65,535, so dll_acc
never overflows. A request is applied at the next symbol's end, at edge k+1. A
skip ends the symbol at pos 126 and decrements the delay, so one sample is
skipped. A repeat increments the delay and sets ignore_next, so one sample is
not processed. The applied request clears.

At edge 2 after every dump the lock detector updates a 3-bit count. LOCK_THR
is LOCK_THRESHOLD::

   mag      = |P_I| + |P_Q|
   lock_cnt = (mag >= LOCK_THR) ? min(lock_cnt + 1, 7) : max(lock_cnt - 1, 0)
   locked   = (lock_cnt >= 4)

The locked bit is status only.

3.6  Codes
----------

Chip c (0 to 63) of the code with Walsh index w is a Walsh bit scrambled by a
10-bit LFSR. The pilot uses w = 0, and the data codes use the indices of
CODE_SELECT::

   code_w[c] = parity(w & c) ^ scr[c]
   s         = SCRAMBLE_SEED at chip 0 of every symbol
   scr[c]    = s[0] of the state after c steps
   step:       fb = s[0] ^ s[3],  s <= {fb, s[9:1]}

The early correlation at pos 127 uses chip 0 of the next symbol, which is
scr[0] = SCRAMBLE_SEED[0].

3.7  Symbol engine
------------------

The engine serves pending dumps lowest finger index first. Any order would
give the same outputs, because each finger's state is its own. It serves every
finger within 9 x NUM_FINGERS + 14 cycles of a simultaneous dump (68 cycles
with six fingers, 86 with eight and 104 with ten), and an assertion in the
engine checks that bound for every dump. For
each finger f it keeps a filtered pilot Pf (16-bit signed I and Q, at the scale
of P << 2) and a noise estimate N (17-bit unsigned). ALPHA and COMP_SHIFT are
fields of ENGINE_CONTROL. For each dump of finger f::

   P4 = P << 2                                          (16 bits, I and Q)
   if dump_first:
       Pf = P4
       S  = |Pf_I| + |Pf_Q|
       N  = S >> 3
   else:
       e  = |P4_I - Pf_I| + |P4_Q - Pf_Q|              (old Pf)
       Pf = Pf + ((P4 - Pf) >>> ALPHA)                  (I and Q, signed)
       N  = max(0, N + ((e - N) >>> ALPHA))             (18-bit signed arithmetic)
       S  = |Pf_I| + |Pf_Q|                             (new Pf)
   w  = min(255, floor((S << 4) / max(N, 1)))
   for data code j = 1 to 4:
       zI = D_I*Pf_I + D_Q*Pf_Q
       zQ = D_Q*Pf_I - D_I*Pf_Q
       Ic = sat12(zI >>> COMP_SHIFT)
       Qc = sat12(zQ >>> COMP_SHIFT)
       write {Ic[11:0], Qc[11:0], w[7:0]} to address {j-1, dump_symbol} of SRAM f
   after the fourth write: set valid[f][dump_symbol]

The first dump of a path restarts the pilot and noise state, so a new path
never inherits its predecessor's weight. Writes are issued only in write slots
of the slot plan (section 3.8), one per slot on a shared write bus, so the 24
writes of a simultaneous dump of six fingers take 48 cycles. While an ADC break
lasts, the engine takes every pending dump and drops it, because every slot
valid bit is held cleared.

3.8  Deskew SRAM, addressing and slot plan
------------------------------------------

Each finger has one sky130_sram_2kbyte_1rw1r_32x512_8 behind the wrapper
``rake_deskew_ram``. Only port 0 is used, with a full write mask. Port 1 is
disabled with csb1 tied high and clk1 and addr1 tied low. The wrapper
registers address, data, chip select and write enable next to the macro,
loaded from an engine write or a combiner read. The macro samples them at the
next rising edge, and dout0 is captured at the following rising edge in
clock-gated capture registers, enabled on the read's return. A read requested
at edge t therefore gives captured data after edge t+2.

The word address is {code j-1 (2 bits), symbol index (7 bits)}, so each SRAM
holds 128 symbols of each of the four data codes. A one-bit counter,
slot_phase, toggles on every clk_core cycle and resets to 0. The engine issues
writes only on cycles where it samples slot_phase = 0, and the combiner issues
reads only where it samples slot_phase = 1. A write and a read therefore never
meet at one macro. Each SRAM takes 4 writes and 4 reads per symbol, against 160
slots of each kind.

3.9  Combiner
-------------

The combiner emits symbols in the order of its own 7-bit symbol counter m. C is
the 14-bit COMBINE_DELAY. The combiner does nothing after a core reset until
the first broadcast sample, so no symbol is due, dropped or counted before it.
At that sample the counter is set to the first symbol whose combine instant is
at or after timeline 0::

   m <= ((((-C) mod 16384) + 127) >> 7) mod 128

Symbol m is due when the following holds, with timeline the value of the
last sample broadcast::

   diff = (timeline - C - 128*m) mod 16384
   due  = (diff < 8192)

When symbol m is due and fewer output FIFO entries are free than codes are
enabled, the combiner waits for room for up to 63 cycles. An entry counts as
taken from the start of its symbol until the decoder takes its word. The wait
covers the up to 45 cycles in which the words of the oldest symbol in the
FIFO may still be in production when a stall ends, and the cycles in which
they drain (releases 1.2 to 1.3.1 do not wait). A symbol that has no room
after the wait is dropped whole, SYMBOL_DROP_COUNT counts and STATUS.SYM_DROP
is set. Otherwise every enabled code j is combined in
ascending order. The combiner reads all SRAMs at {j-1, m} and sums over every
finger f whose bit valid[f][m] is set. OUTPUT_SHIFT is the register of that
name::

   accI  = sum of w_f * Ic_f          (8-bit unsigned by 12-bit signed, 24-bit sum)
   accQ  = sum of w_f * Qc_f
   count = number of fingers summed
   I     = sat11(accI >>> OUTPUT_SHIFT)
   Q     = sat11(accQ >>> OUTPUT_SHIFT)
   word  = {j-1, count, m[3:0], I, Q}

In both cases the combiner then clears valid[f][m] for every f and increments
m. A change of C therefore only moves the wait for the next symbol, and every
value of m is handled exactly once and in order. A symbol is emitted every 320
cycles while C is constant, whether or not any finger contributes.

The valid bits form a bitmap of NUM_FINGERS x 128 (6 x 128 as built), one bit
per finger and slot. They are sampled when a symbol is started, so all codes of
one symbol have the same contributors. When a set and a clear of one bit fall
in the same cycle the clear wins. Core reset and the ADC break clear every bit.
Reads go out on slot_phase = 1 cycles. The captured words reach the
multiply-accumulate over a shared registered read bus, one word per cycle,
finger by finger. The output FIFO holds 8 words (two symbols of four
codes), and sym_valid is high whenever it is not empty.

A valid bit is cleared only when its symbol is handled, so a bit set after the
combiner has passed its symbol would be combined 128 symbols later. The
allocator's window of section 3.10 keeps every write ahead of its symbol's due
time. The limit that this places on operation is stated in the NOIA-RAKE port
and register interface, section 8.

3.10  Allocator
---------------

srch_ready is high only while the core is out of reset, CTRL.RUN is 1, no ADC
break is in progress and the allocator is idle. A report is checked against one
finger per cycle and then decided. After every action on a finger the allocator
also waits until its window monitor has judged every finger again, and
srch_ready stays low until then (NOIA-RAKE port and register interface, section
3.1). A report caught by RUN falling or by an ADC break is dropped. The
allocator uses the combine window of C. A delay d is inside it when::

   ((C - d) mod 16384) in [256, 16256]

The lower bound leaves one symbol for the symbol to end and L = 128 half-chips
for the engine and the write. An add report carries antenna a, delay d, energy
e and tag t, and is checked by the following rules in order.

1. If d is outside the window, the report is refused and
   ALLOC_REFUSED_WINDOW counts.
2. If a non-idle finger has tag t, or has antenna a and a tracked delay within
   1 of d (modulo 16,384), the report is a duplicate. ALLOC_DUPLICATE counts
   and nothing changes.
3. Otherwise the lowest-numbered IDLE finger is assigned.
4. Otherwise the non-idle finger with the lowest stored energy is chosen, the
   lowest index on a tie. If e is greater than its energy, the finger is
   assigned over and ALLOC_REPLACED counts. If not, the report is refused and
   ALLOC_REFUSED_BUSY counts.

A retire report retires every non-idle finger with its tag. If there is none,
ALLOC_UNKNOWN_TAG counts. The allocator also retires any non-idle finger whose
tracked delay leaves the window, and ALLOC_RETIRED_WINDOW counts it. Its window
monitor judges one finger per cycle in a three-stage pipeline, so a finger is
retired within about 30 cycles of leaving the window. Writing
CTRL.RUN to 0 retires every finger, and so does the ADC break for as long as it
lasts. All counters are 8 bits wide and saturate. CTRL.CLEAR_COUNTS clears all
of them, and a clear and an increment in the same cycle give 1.

Merged-path retirement (from release 1.3). Two fingers on one antenna can come
to track the same path: each was assigned from a distinct report, but their
code loops converge when two paths merge or one drifts onto another. Rule 2
catches such a duplicate only at assignment, so from then on the combiner adds
one path twice and a finger is wasted. CTRL.MERGE_RETIRE (bit 2, reset 0) turns
on a second test of the window monitor:

* While MERGE_RETIRE is 1, the monitor, as it judges a non-idle finger k,
  also compares k with every other non-idle finger j on the same antenna. If
  j's tracked delay lies within 1 of k's (modulo 16,384, the distance of
  rule 2), and j's stored energy is greater than k's, or equal with j < k,
  finger k is merged.
* The stored energy of a finger is the e of the report that last assigned it.
* A merged finger is retired as a finger that leaves the window is: one
  retirement per action, after a full round of judgements with no action in
  between, the lowest-numbered finger first, whichever of the two marks it
  carries. ALLOC_RETIRED_MERGED (ALLOC_EVENTS bits 23:16, 8 bits,
  saturating, cleared by CTRL.CLEAR_COUNTS) counts the fingers retired on a
  merged mark. A finger that leaves the window and is merged in the same
  judgement is retired once and counted once, as ALLOC_RETIRED_WINDOW.
* srch_ready stays low while a merged finger waits for its retirement, as it
  does for a finger outside the window.

So of each merged pair the finger with the lower stored energy is retired,
the higher index on a tie, within one round of the monitor after the pair is
seen, and of three fingers within 1 of each other the two weaker go in two
rounds, one after the other. Fingers on different antennas never merge.
"Lowest-numbered first" orders the marks that stand when a retirement is
made; after a round without an action the first mark found is retired at
once, so which marks stand then depends on the monitor's phase. Two
consequences are accepted and listed as open (design review rows V16 and
V19): where three fingers form a chain (delays d, d + 1, d + 2, the middle one
stronger than the last and weaker than the first), retiring the middle one
first leaves the last one, and retiring the last one first leaves only the
first; and where a weaker finger inside the window is merged with a stronger
one just outside it, retiring the weaker first leaves the path without a
finger until the searcher reports it again.

The test uses the values that the monitor samples. In its select stage it
takes k's state, delay and antenna, and compares the stored energies of
every finger with k's; in its measure stage, one cycle later, it takes every
other finger's state, antenna and tracked delay, and the MERGE_RETIRE value
that CTRL holds in that cycle. Stored energies change only with an
assignment, which is an action, and a judgement counts, as for the window,
only when both samples were taken after the last action. A mark once set
stands until the next action: a merged finger is retired, and counted, even
if MERGE_RETIRE is cleared while it waits. A write of CTRL sets RUN and
MERGE_RETIRE from bits 0 and 2 in every case, also when bit 1 clears the
counters. With MERGE_RETIRE at 0 the block behaves exactly as release 1.2,
and ALLOC_EVENTS bits 23:16 keep the count made while the bit was 1.

Release 1.2 has no such bit: there CTRL bit 2 and ALLOC_EVENTS bits 23:16
read 0. The change is made on release 1.2's signed-off layout as a functional
ECO (section 11).

3.11  Register bridge
---------------------

The AHB-Lite slave runs on hclk, and every register lives in clk_core. A valid
access loads address and write holding registers in its address phase and the
write data holding register in its data phase. These registers have no reset
and load only when a request starts, so they are stable while the core sees
the request. The hclk side then raises a request level (four-phase handshake)
and holds ahb_hreadyout low until the synchronized acknowledge is 1. The core
synchronizes the request through two flops and acts on a rise of the
synchronized request that it sees after its own reset release, because its
previous-request flop resets to 1. On that rise it applies the write, or
captures the read data in a read holding register, and then raises the
acknowledge. The acknowledge falls when the synchronized request is 0. A new
access waits until the synchronized acknowledge reads 0. The protocol seen at
the port is specified in the NOIA-RAKE port and register interface, section 5.

============
4  Memories
============

The deskew memory is the single-port use of a dual-port sky130 macro. The
figures that the design depends on are listed below.

=================================  =============================================
Property                           Value
=================================  =============================================
Macro                              sky130_sram_2kbyte_1rw1r_32x512_8
Organization                       512 words of 32 bits
Size                               683.1 x 416.5 um (0.2845 mm2)
Count                              NUM_FINGERS (6 as built)
Timing view                        typical only, derated by 10% at sign-off
Read data                          valid after the falling edge of clk0
dout0 drive limit                  27.6 fF
dout0 hold in the model            1 ns after the next rising edge of clk0
Port-0 pins                        bottom edge and lower part of the left edge
Port-1 pins                        top and right edges, bottom edge near x = 616 um
Power taken for IR drop            4 mW each
=================================  =============================================

Read data leaves the macro after the falling edge, so dout0 has half a cycle to
reach its capture register. The capture registers are placed within 100 um of
the pins, because dout0 may drive only 27.6 fF. Each macro's clk0 and its
capture registers hang on the same clock leaf, and the capture registers must
be clocked at most 0.3 ns after clk0 at both corners. The macro's model turns
dout0 unknown 1 ns after the next rising edge, and static timing sees no such
hold, so a late capture clock would go unnoticed. The plan estimates about 4 ns
of slack on the dout0 path and about 7 ns on the read bus to the combiner.
These are estimates on a typical-only model.

=====================================
5  Timing budgets and exceptions
=====================================

Timing is signed off at ss_100C_1v60 for setup and hold and at ff_n40C_1v95 for
hold, with extracted parasitics and 5% OCV, in both modes. The port budgets are
listed below. Port timing is counted from the mean clock arrival at the port
registers, except for adc_sample, whose clock is forwarded with the data and
which is timed against the clk_adc pin. The last column is the time left
inside the block after the external delay and the setup uncertainty.

=============================  ==========  ======================  ===========
Interface                      Clock       External delay (ns)     Inside (ns)
=============================  ==========  ======================  ===========
adc_sample                     clk_adc     in 10.7 max, 1.0 min    18.90
ahb_* and hresetn              hclk        in and out 10.0         9.40
srch_*                         clk_core    in and out 6.1          5.74
sym_*                          clk_core    in and out 5.5          6.34
every port in shift            scan_clk    in and out 20.0         28.50
=============================  ==========  ======================  ===========

Every clock-domain crossing is bounded by a datapath-only maximum delay of
12.207 ns, the smaller period of each pair, and its hold check is removed.
Every crossing has clk_core on one side, so the bound is the same everywhere.
It covers the FIFO Gray pointers and data words, the bridge request,
acknowledge, address and data, and the reset and status synchronizers. The
bound keeps each crossing word settled within one destination period, so a
synchronizer never sees a mixed value. It is a maximum delay and not a false
path so that placement cannot stretch these paths. No clock groups and no
blanket false paths are used, and every exception carries its reason in the
constraints. In func, test_mode and scan_en are held at 0. rst_core_n and
rst_adc_n are asynchronous and are released inside the block through a
synchronizer of each receiving domain. A multicycle path inside one clock is
allowed only with a proof or a bench assertion, and none is planned.

=============
6  Floorplan
=============

6.1  Outline
------------

Utilization is the standard-cell area (logic, buffers, clock tree, hold cells
and taps, without fill or decap) divided by the core area less the SRAM
footprints. The target is 48% at the routed database, held to 48 +- 1 points,
in a core of aspect ratio 1.4:1 (width to height). The core area follows from
the routed cell area A::

   core area = A / 0.48 + 6 x 0.2845 mm2

The RTL of release 1.0 was frozen at commit 6062852 (43,288 cells after
synthesis), and its routed layout of run record R06 had a standard-cell area,
taps included, of 0.654 mm2, from which the outline of release 1.0 was
derived. Release 1.1 gates each finger's despreaders on clocks of their own
and builds the clock tree with one cell for each clock gate (section 7.1):
its first routed layout has 0.638 mm2 of cells (run record R11), and the 48%
outline of that area, a core of 3.036 mm2 and a die of 3.117 mm2, would lie
just under the die-area goal. The outline is therefore sized from A = 0.640
mm2, which puts the die at the goal's lower end. The floorplan script takes
this area from its settings and sizes the core with the rule above, then
rounds it to the site and row grid. The cell area that it measures on the
netlist is printed beside it as a cross-check only.

=======================================  ===================================
Quantity                                 Value
=======================================  ===================================
Routed cell area A, taps included        0.640 mm2
A / 0.48                                 1.333 mm2
SRAM footprints, 6 x 0.2845              1.707 mm2
Core area                                3.040 mm2
Core at 1.4:1, on the grid               2,063.6 x 1,474.2 um (3.042 mm2)
Die, with a 10 um ring                   2,083.8 x 1,498.7 um (3.123 mm2)
=======================================  ===================================

The die area lies inside the sign-off goal of 3,120,000 to 3,170,000 um2.
Sign-off's utilisation_pct counts the macros as cells and reads about 77% on
this outline. OpenROAD's utilization option counts them as well, and 48% there
would build a core of about 4.8 mm2. The outline is therefore set by die and
core area, never by a utilization setting, and the floorplan check prints both
figures.

6.2  Macro rows
---------------

The SRAMs take 57% of the core, so they are packed in three rows of two with
their port-0 edges facing logic channels. The plan's pattern is kept for six
macros. Each outer row holds the fingers of its bank except the last, and the
middle row holds the last finger of each bank, as listed below.

==============================  ==============================  ===========  =====================
Row                             Macros                          Orientation  Port-0 pins face
==============================  ==============================  ===========  =====================
North, against the north edge   bank 0 fingers 0 and 1          R0           south, into channel N
Middle                          bank 0 finger 2, bank 1         R0           south, into channel S
                                finger 2
South, against the south edge   bank 1 fingers 0 and 1          MX           north, into channel S
==============================  ==============================  ===========  =====================

The two macros of each row stand in two columns against the east edge of the
core, 60 um apart, so every row is 2 x 683.1 + 60 = 1,426.2 um wide. Bank 0
fingers 0 and 2 and bank 1 finger 0 take the west column. The rest of the
core, 2,063.6 - 1,426.2 = 637.4 um less the site rounding, leaves a west
plaza 637.1 um wide over the full core height (0.939 mm2). Outer rows of
three macros, as in the plan, would need 2,169 um of width and do not fit the
core that 48% at 1.4:1 gives for six SRAMs. The height of the core is shared
out as below, from the south edge upwards.

=============================  ============
Band                           Height (um)
=============================  ============
Tie strip                      12.3
South row                      416.5
Channel S                      128.6
Middle row                     416.5
Channel N                      73.4
North row                      416.5
Tie strip                      10.4
Total                          1,474.2
=============================  ============

The rows and the two strips of at least 10 um leave 1,474.2 - 3 x 416.5 -
22.7 = 202.0 um for the channels. Channel S carries the buses of four SRAMs
and the wires of both east pin groups, channel N the buses of two SRAMs, and
each channel's height follows from the nets that cross its west mouth and
the horizontal tracks that the global router offers there (run record R12,
section 8). On the routed layout of release 1.1, 275 nets crossed channel
S's mouth and 124 channel N's. The channel offers 2.70 horizontal tracks per
micron of height (met1, met3 and met5, less the rails, the met5 straps and
the capacity held back for detailed routing), of which the global router
gave its full edges 81%, 2.18 tracks per micron, since the cells' pins take
part of met1. At that share channel S needs 124 to 126 um, and on the
layout of release 1.2, with 280 nets, 128.5 um. Channel N keeps the rest,
where its nets take about 64% of the tracks. The top edge of every macro lies 0.8 um above a multiple of 6.9 um,
where columns of these macros routed without overflow, so the channels are
rounded to that grid and the tie strips take up what it leaves. The exact
positions are
computed in the floorplan script from the macros found by query, and the
script stops on a macro count that does not fill three rows of equal length.

Each macro has a 5 um halo. The gaps between the columns are at least 60 um,
with soft placement blockages 60 um deep only at the mouths that open into a
channel. The strip of at least 10 um between each outer row and the core edge
carries the port-1 tie-offs.

6.3  Regions and density
------------------------

Logic is placed in regions by unit, as listed below. The local cell density of
every free region around the macros must stay at or below 60%, and the
floorplan check measures it after global placement.

=============================  ====================================================
Region                         Units
=============================  ====================================================
West plaza                     sample FIFO, timeline, six fingers, symbol engine,
                               allocator, AHB slave and register file
East edge of the plaza,        combiner
between the channel mouths
Band along each macro's        that SRAM's wrapper, with its launch and capture
port-0 pins                    registers
=============================  ====================================================

The full-height plaza holds every finger, because with six fingers it has the
room, and the units that serve all fingers stay next to them so that the placer
can arrange them by their connections. The combiner reads all six SRAMs, so it
sits where channels N and S open into the plaza. The wrapper bands hold the
capture registers within 100 um of dout0, and the channels carry little else
than their wires. In front of each channel mouth the plaza's east edge is drawn
back by 40 um, so that the wires of the channel spread over free rows before
they reach dense logic. The clock muxes and reset synchronizers sit next to the
ports of their domains. After global placement of the current netlist the
floorplan check measured 55 to 58% in the three parts of the plaza beside the
rows and 20 to 22% in the channels.

6.4  Pins
---------

Pins are placed on the edge next to the logic that serves them, as listed
below. Pins on the east and west edges use met3 and those on the north and
south edges met2.

======  ==========================================================  ====================================
Edge    Ports                                                       Place
======  ==========================================================  ====================================
West    clk_adc, rst_adc_n, adc_sample                              west edge of the plaza
        clk_core, scan_clk                                          west edge, at the core's mid-height
North   hclk, hresetn, ahb_*                                        north edge, east 300 um of the plaza
East    srch_valid, srch_ready, srch_data, srch_epoch,              east end of channel S
        sym_valid, sym_ready, sym_data
South   rst_core_n, test_mode, scan_en, scan_in, scan_out           south edge of the plaza
======  ==========================================================  ====================================

The AHB pins enter over the plaza and not through a widened gap of the north
row. The register file drives every finger and reads every finger's status, so
it belongs in the plaza, and a gap would have led the AHB wires along channel
N, the narrower channel. The mouth of the AHB gap was already a hot spot of
routing overflow in the first placement (run record R02 First placement at
eight fingers). The searcher pins sit beside the symbol pins at channel S,
because the allocator is placed in the plaza and would gain nothing from the
narrower channel N.

clk_core enters level with the root of its tree, which stands at the centre
of its registers: the plaza spans the core height, and the wrapper bands of
channels N and S lie about evenly above and below the middle row. From the
south edge the clock climbed 1,100 um to the root through its test clock mux
and a repeater (0.83 ns at ss, run record R12), where the mux beside a west
pin drives the root directly. scan_clk enters beside it, because it drives
the same mux in shift.

6.5  Power grid
---------------

The grid uses met1 rails, met4 vertical straps and met5 horizontal straps.
Over the SRAMs only met5 runs, and it is joined to each macro's met4 rails by a
macro grid. The supply nets are VPWR and VGND, and the SRAMs' vccd1 and vssd1
join them. The grid is fed where its met5 straps meet the east and west edges.
Static IR drop is held within 3% per rail with each SRAM taken at 4 mW (24 mW
for six). Signals may use met1 to met5.

===================================
7  Clock trees and scheduled skew
===================================

Each clock has its own tree from its port. Insertion delay is at most 3.5 ns,
and skew outside scheduled groups is at most 0.6 ns, at every corner. Scheduled
groups are applied after the tree is built, by tapping a group's sinks earlier
in the tree or by delay cells on their leaf nets, and are balanced before
timing repair. Each group's offset from the tree's mean must lie within 0.15 ns
of plan at the slow corner. The insertion delay is judged as the latest
clock pin of each clock at ss_100C_1v60 on the routed, extracted layout, and
3.5 ns is its pass line. The flow aims 0.3 ns below it, and that aim is
reported but not judged. The planned group is listed below.

================  =================================================  ============
Group             Sinks                                              Offset (ss)
================  =================================================  ============
dump_early        P_I and P_Q dump registers, one group per finger   -1.0 ns
================  =================================================  ============

The discriminator is the longest stage of the six-cycle carrier loop, and the
path into the dump registers is a plain copy from the accumulators, so it
repays the borrowed time within the loop. An early group adds no insertion
delay, but it needs a tree mean of at least 1.0 ns. No SRAM group is planned. The SRAM read path and the
read bus have margin without one (section 4), and an early clk0 would capture
at the end of dout0's valid window. A further group is added only where placed
timing shows a path that a borrow closes more cheaply than a pipeline stage,
and it gets a row in the skew schedule with its reason. Port registers are
never in a group.

Every group opens short paths to its nominal neighbours, which the fast corner
exposes. Hold buffers must stay under 8% of the standard-cell area, so offsets
are kept no larger than timing needs. The skew schedule handed off with the
design lists each group with its planned latency, its reason and its measured
latency at both corners.

7.1  Clock structure and power
------------------------------

The clock network took 16.7 of 78.0 mW on the workload in release 1.0, and
run record R10 breaks that down: 5.6 mW in the ungated tree that reached
1,103 gate copies all over the plaza, 4.8 mW in the copies themselves, whose
latch and output stage switch at every clock edge whether enabled or not,
and 4.1 mW in the buffers that rooted a subtree under each copy, nearly all
of them under the finger clock, which runs 95% of the cycles. Release 1.1
gave up the copies for power and missed the 3.5 ns insertion limit by 57
ps. Run record R12 measures where its latency went: ten cells of 0.26 to
0.49 ns on the latest path and 0.11 ns of wire, so the limit is set by the
number and the speed of the cells on the deepest branches. Release 1.2
builds clk_core as follows, each step in the clock-tree stage's script.

- Clock gates. Each clock gate of the RTL stays one sdlclkp_4, with the tree
  builder's subtree below it. A copy that drives its registers directly must
  keep their edge within the 0.15 ns clock-pin limit at tt, about 0.20 ns at
  ss, which a sdlclkp_4 reaches at 35 fF: about eight scan flip-flops and
  their wire. Copies of that size number about 2,000 and cost more than the
  subtrees they replace (run record R10, section 5). The tree builder sizes
  the gates by their load; they return to sdlclkp_4 once the tree stands.
- Gate placement. A finger's registers span the plaza's full height, and
  placement leaves each gate beside its enable logic, in release 1.1 up to
  290 um from the centre of its registers' box. Each gate of eight registers
  or more moves to the mean place of its registers before the tree is
  built, where its subtree is shallowest; in release 1.2 seven gates moved
  more than 500 um, the farthest about 780 um. The enable path then spans that
  way, and it is timed with every other path: the gate's clock arrives
  earlier than the enable's register clock, and the worst enable path kept
  2.4 ns of slack at ss.
- Despreader clocks. The seven despreaders of a finger take one sample in
  five, so each set (prompt and tracking) has a clock gate of its own in the
  RTL, enabled by the finger clock's enable and its own accumulate enable or
  clear.
- Cells. The tree builder takes clock inverters beside clock buffers. A
  clkinv_16 takes 0.07 to 0.20 ns at ss, a clkbuf_16 (two inverting stages)
  0.21 to 0.43 ns, and the tree with inverters stood 0.37 ns earlier on the
  same placement. The cells that the flow adds by hand are buffers, except
  the copies of upper cells, which take their cell's master and input net,
  and a tap hangs only on a net on which the clock rises.
- Root. The clk_core port drives its test clock mux, placed 8 um inside the
  core beside the pin on the west edge, level with the tree's root, which
  the mux then drives directly. scan_clk's port, whose pin stands beside
  clk_core's, drives the mux's scan input, and a buffer beside its pin takes
  scan_clk on to the other test clock muxes. Where the root lies further
  than 400 um from the mux, clkbuf_16 repeaters with a rule of double width
  and spacing take the way.
- Upper levels. The tree builder loads its upper levels with up to 0.25 pF
  a cell. Above the clock gates, a cell that drives clock cells alone and
  whose edge is slower than 0.15 ns at ss gets a second cell beside it, fed
  from the same net, and each drives the loads on one side. Below the gates
  this cost 1.0 mW of clock power for 0.06 ns, because the finger clock
  runs 95% of the cycles, so it stops at the gates.
- Late leaves. A leaf buffer of the ungated tree, or a clock gate, whose
  registers lie more than 0.12 ns after the tree's mean at ss is fed from an
  earlier net of the ungated tree through a tap, at the tree stage on
  placement estimates and again on global routes, where each new net is
  routed before it is timed. A tap that does not help is taken out and the
  pin goes back to its own net. The SRAM clock that hangs beside a capture
  gate moves with that gate alone.
- SRAM clocks, dump_early taps and the scan_clk pads follow as in release
  1.0.

Wire width and layers were judged and not changed (run record R12, section
7). The wire between two cells of the latest path takes at most 0.03 ns, so
a rule of double width buys nothing; met5's least width gives it 0.24 fF
per routed micron against 0.18 to 0.19 on met3 and met4, so the long nets
stay on the layers that the router picks among met3 to met5; and a
double-spacing rule on the upper nets added 400 tracks of global-route
overflow for 0.02 ns.

=========
8  Test
=========

Scan is full. Every register is scan-replaced and stitched into eight chains,
scan_in[7:0] to scan_out[7:0], balanced to within one register. Chains are
stitched by location after global placement and ordered by clock tree, with a
lockup latch wherever a chain passes from one tree to another. No chain ends on
a synchronizer's first stage. scan_out is gated by test_mode, so it is constant
in func.

Clock gating is used for idle fingers, the finger dump registers, the register
file and the SRAM capture registers. Every gate is the wrapper
``rake_clock_gate`` around sky130_fd_sc_hd__sdlclkp, whose test enable is
driven by scan_en, so every gate is open during shift. SRAMs, clock gates,
clock muxes and synchronizers stand behind wrappers.

The RTL's assertions guard functional behaviour, which the state that shift
and capture leave does not have. Each of them (symbol engine, fingers,
combiner, sample FIFO, deskew SRAM wrapper, allocator, register file and AHB
slave) is therefore off from the rise of test_mode until the core reset that
follows test has acted. The top level's checks_off holds them off: it is
test_mode or a register that test_mode sets at a clk_core edge and the core
reset clears. Only assertions read it, so synthesis removes it.

==============================
9  Verification and sign-off
==============================

9.1  Testbench
--------------

This specification and a bit-accurate reference model in Python come before the
RTL. The model writes stimulus and expected output into tests/cases, and the
self-checking top-level testbench, written from this specification, compares
the RTL with them word by word from the first output. A combined symbol missing
against the model, or an overflow that a run does not provoke on purpose,
fails the run. The runs take under 40 seconds together and are selected with
the plusarg ``test``, as listed below.

==================  ===========================================================
Run                 Content
==================  ===========================================================
workload            Six paths, three on each antenna, on all six fingers,
                    clk_core and clk_adc in an exact 5:2 ratio, throughput
                    figures printed
alignment           Paths at 120, 130 and 50 half-chips on antenna 0 and at
                    120, 50 and 300 on antenna 1, compared symbol by symbol,
                    then a stronger seventh path replacing the weakest finger
window              A report 100 half-chips before C refused, a drifting path
                    tracked and then retired by the window monitor, C stepped
                    five times in traffic with every symbol emitted once
carrier             clk_adc 295 ppm off nominal and a carrier offset of 0.1 rad
                    per symbol, six-cycle assertion on every loop update
allocator           Reports outside the window, duplicates by tag and by
                    delay, refusal and replacement when every finger is busy,
                    known and unknown tags retired
backpressure        sym_ready low for 0.8, 2, 3 and 5 symbol periods, lossless
                    stalls and provoked whole-symbol drops with SYM_DROP,
                    SYMBOL_DROP_COUNT and sequence numbers
reset_core          rst_core_n for 2 us in mid-traffic, access while in reset
                    and in the first cycle after
reset_adc           rst_adc_n for 1 us while every finger is inside a symbol,
                    recovery against srch_epoch, access in the first cycle after
reset_ahb           hresetn for 200 ns in mid-traffic, write in the first cycle
                    after release and read-back
handshake_sweep     hresetn and rst_core_n swept after a write in 1 ns steps to
                    40 ns and 3 ns steps to 160 ns, every register read back
registers           Finger 0 retired at the end of its fourth symbol with a
                    code-loop request pending, at ten offsets one cycle apart.
                    Only a retire that acts at edge k+2 or k+3 both steps the
                    tracked delay and discards the symbol. Then, with every
                    reset asserted again, reset values, access types, W1C,
                    counters, ERROR cases, ADC break, FIFO overflow and symbol
                    drop, and last patterns shifted from every scan_in to its
                    scan_out in test_mode
lap                 A finger retired and left idle for a full lap of 128
                    symbols adds nothing when its old slots come round again;
                    lock detection at exact thresholds, large early
                    correlations and simultaneous dumps with different symbol
                    indices
merge_window        Release 1.3, after the window run. C drops by 64 past all
                    six fingers while fingers 4 and 5 track one path with
                    MERGE_RETIRE at 0. The bit is set while they wait for the
                    monitor, and all six count as RETIRED_WINDOW only
merge_pair          Release 1.3, after the allocator run, as are the next
                    five. A path drifts onto another on antenna 0 while both
                    are tracked, and the weaker finger is retired and counted
                    in RETIRED_MERGED
merge_off           The stimulus of merge_pair with MERGE_RETIRE at 0. Both
                    fingers stay, as in release 1.2
merge_tie           Two fingers of equal stored energy meet across the wrap of
                    the delay and the higher index goes. On the other antenna
                    the weaker finger goes although its index is the lower
merge_antenna       Fingers of both antennas at one delay, and a finger that
                    comes to lie beside an idle one, all kept
merge_three         Three fingers converge on one path with MERGE_RETIRE at 0,
                    and the two weaker go one after the other once it is set
merge_ready         24 retire reports for finger 0, each offered 4 to 10
                    cycles after the finger steps beside a stronger one.
                    The report or the monitor may retire it first, and
                    UNKNOWN_TAG must read equal to RETIRED_MERGED
merge_write         Release 1.3, after the reset_adc run. MERGE_RETIRE set and
                    cleared in traffic, RUN cleared in the write that sets
                    it, and a merged pair met by an ADC break, with the bit
                    set during the break
merge_count         Release 1.3, after the reset_ahb run. 264 merged-path
                    retirements, RETIRED_MERGED read at 252 and at its
                    saturation at 255, CLEAR_COUNTS, and counting again
==================  ===========================================================

All twelve runs pass on the RTL with six fingers. Every run also checks that
each registered output changes only after a rising edge of its own clock.

The workload run prints ``FIGURE cycles_per_symbol N``, the core cycles from
the first to the last combined symbol of a code divided by the number of
symbols between them, for the worst code. It also prints
``FIGURE dropped_samples N``. The sign-off goals hold them to 320 and 0. For the
exact 5:2 ratio the bench uses periods of 12,206 ps and 30,515 ps, within 1% of
nominal, with clk_adc edges kept away from clk_core edges so that the model's
crossing order is exact.

9.2  Sign-off and the project's own checks
------------------------------------------

The sign-off configuration is signoff/noia_rake.toml, which includes the locked
limits. It runs the testbench on the RTL and the netlists, coverage, mutants,
equivalence, crossings, timing in both modes at both corners, the electrical,
structure, layout, grid, IR-drop and DRC/LVS checks. The project's own scripts
cover the rest, as listed below.

=====================================  ==============================================
Script                                 Checks
=====================================  ==============================================
flow/checks/floorplan_check.py         utilization (both definitions), aspect ratio,
                                       region density, keep-outs, pin sides, macro
                                       rows and orientation, chains, routing layers,
                                       on the placed design after stitching (48 +- 2
                                       expected when routed) and on the routed
                                       design (48 +- 1)
tests/scan                             patterns shifted through all eight chains of
                                       the stitched netlist, each length compared
                                       with the stitching report
tests/xstate                           inputs unknown at start, then every control
                                       output known after the three resets, quiet
                                       and with traffic, on the RTL and the netlists
flow/checks/clock_targets.py           insertion delay of every clock (judged at ss,
                                       reported at tt and ff, scan_clk in shift),
                                       skew outside groups, group offsets against
                                       plan, SRAM capture minus clk0, hold-buffer
                                       area, on the routed design; it writes the
                                       skew schedule
flow/checks/views_check.py             hand-off views read back: LEF pin sides,
                                       layers and supply pins, Liberty arcs against
                                       the timer at each corner, SPEF, netlists,
                                       GDS and SDC
=====================================  ==============================================

Each check is shown to fail on a broken input: the floorplan check on a
hand-made layout with a wrong macro orientation and a misplaced pin, the scan
bench on a netlist with one link of a chain cut, the four-state bench on RTL
with one reset removed (tests/faults), and the clock target check on a
measurement with one group moved off plan (tests/cases/clock_targets_bad),
and the view check on views with one fault planted for each of its checks
(tests/cases/views_bad).

No result of sign-off is recorded in this specification. The run records and
the table of runs hold the measured figures.

============================================
10  Departures from the architecture plan
============================================

This specification departs from the architecture plan in five places. The
first four close a failing case that the plan allows, and the fifth follows
from the finger count set by the first synthesis. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Subject
     - Architecture plan
     - This specification
   * - Which deskew slots are combined
     - Each finger records a written window of first and last symbol index
     - One valid bit per finger and slot (section 3.9)
   * - When a symbol is combined
     - When the timeline reaches 128m + C
     - When its own counter m is due (section 3.9)
   * - Reset of another domain in live logic
     - Asserted asynchronously into each domain that it quiets
     - Acted on synchronously from a two-flop copy (section 2.3)
   * - Full output FIFO
     - No rule
     - Whole symbol dropped, counted and marked by a sequence number
   * - Floorplan
     - Eight SRAMs in rows of three, three and two, AHB pins through a widened
       gap of the north row, fingers shared with the channels
     - Six SRAMs in three rows of two in the east part of the core, a
       full-height west plaza with every finger, AHB pins over the plaza
       (section 6)

Valid bits replace the written window because symbol indices are counted
modulo 128. A window held as two indices matches again 128 symbols after a
finger retires, so stale slots would be added, and a finger that lives 129
symbols would see its window collapse. A bit that the engine sets after the
fourth write and the combiner clears after reading means exactly "written for
the current lap and not yet combined".

The combiner keeps its own counter because clock drift moves every path and
software must move C to follow it. With the timeline compared to 128m + C, a
write of C in traffic loses or repeats a symbol. With a counter that only
advances, a new C changes the wait for the next symbol and nothing else.

A reset from another domain is applied synchronously in live logic because an
asynchronous assertion reaches the registers of a running pipeline at
different times. A read in wait states, or a FIFO read side and the fingers,
would then be left half reset. The asynchronous path is kept only into the FIFO
write side, where every receiving register is reset.

The output FIFO drops a whole symbol when it cannot take all its codes,
because the decoder cannot recover from a partial symbol. The sequence number
m[3:0] in every word lets the decoder detect a drop, and the status bit and
counter let software see it.

The floorplan follows the six SRAMs of the finger count. Outer rows of three
do not fit the core that 48% at 1.4:1 gives for six macros, so every row holds
two, and the plaza, now of the full core height, takes every finger. The AHB
pins enter over the plaza for the reason given in section 6.4.

===================================
11  Functional ECO of release 1.3
===================================

11.1  Why an ECO
----------------

Release 1.2's layout, its clock trees and its skew schedule are what chip
integration has timed against. Release 1.3 adds the merged-path retirement of
section 3.10 to that layout as a functional ECO, so that the trees, the pins
and the outline stay as they are; a new implementation would reopen them all,
since the same tree code gave a clock latency 0.5 ns later on another
placement (run record R12). ``rtl/`` stays the RTL of release 1.2, which the
base flow lays out; the change is a patch to it (``eco/``), applied by make
to a copy in the ECO's build folder.

11.2  Steps
-----------

``make eco`` runs one scripted stage a step, each saving its database:

1. Base: the routed, repaired database of release 1.2, rebuilt by the base
   flow from committed files (``build/noia_rake/7_eco.odb``; its DEF is the
   start of the ECO's frozen check).
2. Reference: the patched RTL synthesized by release 1.2's synthesis script
   and settings, registers kept by name.
3. Change: the logic difference between the reference and the base layout's
   netlist, written as a netlist change (new registers, new cells, pins
   reconnected, cells removed), committed as ``eco/merge_retire.change`` with
   its generator. The flow takes the committed file and stops where a new
   generation differs from it.
4. Placement: the change on the base database. New cells start at the mean
   place of the base cells they connect to and are spread by the placer
   among the locked base cells to a fill of 0.65; no base cell moves. Each
   new register hangs on an existing leaf net of its clock (below the same
   clock gate, or the same root, as the register of the reference that
   shares its clock, at the same polarity), the leaf nearest to its data,
   and stands among that leaf's registers; no clock cell is added, moved,
   sized or removed. New registers join the shortest scan chains, ahead of a
   register of their own tree, so that the chains stay within one register
   of each other (section 8) and no lockup latch is needed.
5. Repair and route: repair of the change's cells and nets on placed wires,
   every other cell and net held; incremental global routes of the changed
   nets, repair again on those routes, and detailed routing; a repair on
   extracted wires with the base cells held and locked in place, which
   buffers only the nets whose limits or timing the change broke and sizes
   their drivers in place; and a last stage on the routed database, which
   mends each net still over a slew or load limit by its cause and routes
   it again: a net routed far longer than the box round its cells is routed
   anew, a weak driver of the change or of its repairs with its loads near
   takes the next drive strength (a base driver only in place, at the same
   footprint), far loads get a buffer beside each group of them, and any
   other net a buffer beside its driver. That stage judges its own
   extraction at 0.478 ns, the 0.5 ns limit times the lowest ratio of its
   slews to sign-off's measured on the change's nets (``make
   eco-correlation``).
6. Final database, GDS, views and the ECO's sign-off, by the base flow's own
   final, view and stream scripts.

11.3  The change
----------------

No tool computes a functional patch. ``flow/eco_change.py`` pairs the two
netlists' registers, ports and macro pins by name and simulates both on the
same random values at those cut points. A register whose next state differs,
or that the base lacks, is an endpoint; so is one whose cone reads a new
register and which a SAT proof finds different, since a difference that only
a rare input shows (an address decode, a full round of the monitor) can pass
random values unseen. Each endpoint's pins take copies of the reference's
cones, back to the cut points or to base nets that a SAT proof finds equal to
the reference's net (a nearly constant net is tried on fewer candidates,
since it matches many). Base cells that then drive nothing are removed. The
change is proved again on the final netlist by equivalence checking against
the reference netlist and the patched RTL.

11.4  What the ECO may not keep
-------------------------------

The outline is fixed, so the change's cells raise the utilization of section
6.1: the merged-path test costs some 4,200 um2 synthesized alone and more
with the buffers that its long nets from the fingers need, against about
3,100 um2 left under the 49% bound of release 1.2's layout. Keeping the bound
would have meant a weaker function (equal delays only and no energy rule,
some 2,100 um2); the specification's function was kept, and the bound is
missed (run record R14).

===============================
12  Derivative noia_rake8
===============================

12.1  Design
------------

The derivative noia_rake8 is the block at the finger count that its
requirements plan. It is the top module ``noia_rake`` with FINGERS_PER_BANK =
4, so it has eight fingers, 0 to 3 in bank 0 and 4 to 7 in bank 1, and eight
sky130_sram_2kbyte_1rw1r_32x512_8 deskew macros. It is a level of its own,
with the sign-off configuration signoff/noia_rake8.toml, and is built in
build/noia_rake8 beside the released block, which it leaves unchanged.

Its RTL is release 1.2's with release 1.3's merged-path retirement (section
3.10) and the derivative's own patch, which sets the parameter. ``make
rake8-rtl`` applies eco/merge_retire.patch and derivative/noia_rake8.patch to a
copy of rtl/ in build/noia_rake8/rtl. The retirement is therefore part of the
derivative's RTL and no longer an ECO. CTRL.MERGE_RETIRE and
ALLOC_EVENTS.RETIRED_MERGED act as in release 1.3, and with the bit at 0 the
derivative behaves as release 1.2.

Everything that does not depend on the finger count is as sections 1 to 9
state it: the names of modules, ports and registers, the four clocks, the two
modes, the resets, the port budgets, the crossings and their bounds, the
corners, the eight scan ports, the formulas and the rates. The output rate
does not follow the finger count, so the block still emits one word per
enabled code every 320 cycles.

12.2  Units at eight fingers
----------------------------

Every unit takes its finger count from NUM_FINGERS, so each keeps its function
and grows in width or in length. The figures that differ are listed below.
The cycle counts were measured in simulation of the allocator and of the
symbol engine alone on the derivative's RTL, in benches that the project does
not keep.

=========================================  ===================  ===================
Quantity                                   Six fingers          Eight fingers
=========================================  ===================  ===================
**Register file**
FINGER_STATUS registers                    0x080 to 0x094       0x080 to 0x09C
First unmapped offset after them           0x098                0x0A0
Finger status nets (22 per finger)         132                  176
**Sample broadcast**
Finger loads on each of its 39 nets        6                    8
**Allocator**
Report scan, one finger per cycle          6 cycles             8 cycles
Least time between two reports             20 cycles            24 cycles
Window monitor round                       6 cycles             8 cycles
Finger pairs of the merged-path test       15                   28
Stored energies of 12 bits                 6                    8
**Symbol engine**
Dump nets from the fingers (150 each)      900                  1,200
Pilot and noise states of 49 bits          6                    8
Writes after a dump of every finger        24                   32
Last slot valid bit after that dump        68 cycles            86 cycles
**Deskew memories**
SRAM macros                                6                    8
Wrappers on the address and write bus      6                    8
Registered read buses of 32 bits           6                    8
**Combiner**
Slot valid bitmap                          6 x 128 bits         8 x 128 bits
Read spacing                               6 cycles             8 cycles
Read bus per symbol with four codes        24 cycles            32 cycles
Largest sum magnitude                      3,133,440            4,177,920
Contributing count in a symbol word        0 to 6               0 to 8
=========================================  ===================  ===================

Register file. FINGER_STATUS f stays at 0x080 + 4f, now for f = 0 to 7, and
every offset from 0x0A0 on answers ERROR. ID (0x52414B01), the 8-bit
saturating fields of ALLOC_COUNTS and ALLOC_EVENTS and every other register
keep their offsets, widths and reset values. No register field holds a finger
index. What software sees differently is listed in the NOIA-RAKE port and
register interface, section 9.

Allocator. An add report is assigned to the lowest-numbered IDLE finger of
eight, or replaces the non-idle finger with the lowest stored energy of eight,
the lowest index on a tie, by the rules of section 3.10. The report scan checks
one finger per cycle and the allocator then waits for a full round of the
window monitor, so reports are accepted at most once every 2 x NUM_FINGERS + 8
cycles. A finger that leaves the window is still retired within about 30
cycles. The merged-path test compares the finger under judgement with the seven
others, which covers the 28 pairs of eight fingers in one round. Its rule and
outcomes are those of section 3.10.

The merged-path test reads every finger's state, antenna and tracked delay in
one cycle, and it was release 1.3.1's worst path with six fingers. Its paths
are therefore read at the first placement at eight fingers, and they are
pipelined in the RTL before the derivative's RTL freeze if their slack is
within 5% of the period (0.61 ns).

Symbol engine. The front end takes nine cycles a finger (difference, filter,
noise, scale, four divide steps and the hand-off), and the back end writes
the finger's four words in the following eight cycles, starting on a write
slot. After a dump of every finger in one cycle the last finger's slot valid
bit is set at most 9 x NUM_FINGERS + 13 cycles after its dump edge, 85 cycles
at eight fingers, and the engine's assertion holds every dump to 9 x
NUM_FINGERS + 14 cycles. The
window rule of section 3.10 leaves 320 cycles between a symbol's last sample
and its due time, against at most about 90 cycles for the dump, the engine
and the write.

Deskew memories. The word address {code j-1, symbol index} and the slot plan
of section 3.8 do not change. Each SRAM takes 4 writes and 4 reads per symbol
against 160 slots of each kind, and the shared write bus carries at most 32
writes per symbol. The address and write data reach eight wrappers, and eight
read buses converge on the combiner.

Combiner. The slot valid bitmap has 8 x 128 = 1,024 bits. The combiner walks
the eight capture registers one word per cycle, so its reads are eight cycles
apart and the four codes of a symbol take 32 cycles of the read bus. The sum
stays 24 bits wide, because eight products of at most 255 x 2,048 add up to
4,177,920, below 2^23. The contributing count (symbol word bits 29:26) runs
from 0 to 8 in its four bits.

Sample broadcast. The registered sample, sample_valid and the timeline value
(39 nets) reach eight fingers, and the combiner and register file take part of
them. The allocator's command fields and the configuration registers reach
eight fingers as well, and each finger registers them at its input (section
3.3). The finger's own loops, codes and despreaders, the six-cycle carrier loop
included, are those of sections 3.3 to 3.6.

12.3  Size and outline
----------------------

The synthesized cell counts at ss are listed below, with the SRAM macros
included and the scan flip-flops not yet in. The derivative's count comes
from release 1.2's synthesis script and settings on the derivative's RTL, and
that of run record R01 from the first integrated RTL, which had no merged-path
retirement.

==============================================  ==============
Netlist at four fingers per bank                Cells
==============================================  ==============
First synthesis (run record R01)                52,276
Derivative's RTL, with the retirement           55,265
Same, with the synthesis derate of 1.15         57,126
Estimate of the architecture plan               about 55,000
Ceiling of the derivative's limits              110,000
==============================================  ==============

The estimate holds, so it is not corrected. The derivative is synthesized
with a late derate of 1.15, 10 points over the layout's, because synthesis
keeps no margin of its own and its ripple adders in the fingers' accumulators
missed placed timing once eight fingers spread over the larger core (run
record R16, section 5).

The outline follows the rule of section 6.1 with eight macros. Until the
derivative's RTL freeze it was sized from a routed cell area estimated at
0.760 mm2. The first full pass routed 0.8667 mm2 on that outline (run record
R17), and the frozen outline is derived from that figure. Both are listed
below.

=======================================  ======================  ======================
Quantity                                 Estimate                RTL freeze
=======================================  ======================  ======================
Routed cell area A, taps included        0.760 mm2               0.8667 mm2
A / 0.48                                 1.583 mm2               1.806 mm2
SRAM footprints, 8 x 0.2845              2.276 mm2               2.276 mm2
Core area                                3.864 mm2               4.084 mm2
Core at 1.4:1, on the site grid          2,324.84 x 1,661.92 um  2,390.62 x 1,708.16 um
Die, with a 10 um margin                 2,345.08 x 1,683.68 um  2,410.86 x 1,729.92 um
SRAM share of the core                   59%                     56%
=======================================  ======================  ======================

The die-area goal joins the derivative's limits from the frozen outline,
about 4.17 mm2. On it the layout routes at 47.0% (run record R17).

12.4  Floorplan
---------------

The released pattern of three rows of two does not extend to eight macros.
Four landscape macros stacked need 1,666 um of height before any channel, and
rows of three landscape macros (2,169 um with their gaps) leave about 150 um
of plaza beside them. The architecture plan's rows of 3, 3 and 2, with a
middle row that splits the band between the outer rows, were placed at eight
fingers in run record R02. There 28% of the die overflowed, 85% of it over
the middle row and its gap, which every net between the two channels had to
cross. That pattern is recorded and is no candidate. The two candidates are
listed below.

=========  ==================================================================
Candidate  Arrangement
=========  ==================================================================
b          Two rows of four macros turned by 90 degrees, against the north
           and south edges, in pairs whose port-0 edges face a shared gap.
           The logic stands in a west plaza and in the band between the rows.
c          Rows of three landscape macros against the north and south
           edges, their port-0 edges facing one central plaza. The last two
           macros are turned and paired at one end of the plaza, so that no
           row splits it.
=========  ==================================================================

Both candidates turn macros. A turned macro's met4 supply sides (x = 4.76 to
6.5 um and 676.6 to 678.34 um in the macro's own frame) then run parallel to
the met5 straps, and met4 over the macro is obstructed, so the macro grid of
section 6.5 would find no crossing. Each turned macro therefore gets met5
straps laid over its turned met4 sides, and the floorplan check's orientation
rule covers R90 and R270. The logic grid's met5 straps stand in pairs for
this, VGND and then VPWR 3.4 um above it every 27.2 um, and each turned macro
is placed so that one pair lies over the supply sides at its bottom end
(VGND 1.36 to 3.10 um and VPWR 4.76 to 6.50 um inside the end), where the
macro grid's met4 to met5 connection puts its vias. Each candidate is taken on
the same netlist to global routing, placed timing and a clock estimate at the
tree stage. The one with the best overflow, slack and latest clock pin is
chosen, and the reasons and the other's figures are recorded (run record
R16).

Candidate (b) was chosen: its first global route overflowed by 21,050 tracks
against 41,984 for (c), and its latest clock pin read 3.84 ns at the tree
stage against 4.64 ns. The table below gives the places of the chosen
floorplan on the frozen outline.

=======================================  ===========================================
Item                                     Place
=======================================  ===========================================
SRAM rows                                four turned SRAMs against each of the north
                                         and south edges, R90 and R270 in pairs
                                         (fingers 0 to 3 north, 4 to 7 south)
Pair gap                                 80 um: two wrapper bands of 20 um and the
                                         buses out to the mouth in the band
Gap between pairs                        60 um, port-1 sides
West plaza                               about 500 um wide over the full height
Band between the rows                    about 296 um high
Plaza region                             fingers, symbol engine, FIFO and timeline,
                                         register file and allocator: the plaza and
                                         the band up to the combiner, not the gaps
Combiner                                 the band's east end, beside the ``sym_`` pins
Searcher input registers                 a strip at the east edge beside the ``srch_`` pins
AHB slave                                under the AHB pins on the north edge
Clock pins                               west edge at the band's height
=======================================  ===========================================

Left to their connections, the fingers, the engine and the combiner spread
over the whole core and a finger's paths spanned 1.3 mm, differently in every
run; cells in the gaps reached the plaza over the SRAMs on met5. The plaza
region and gaps that hold only wrappers and buses took the first global
route's overflow from 24,572 to 4,791 tracks (run record R16, section 5).

The following rules hold in either candidate. Every wrapper sits on its macro's
port-0 pins with its capture registers within 100 um of dout0. The ADC pins
stay on the west edge, the AHB pins on the north edge and the searcher and
symbol pins on the east edge, and the searcher inputs are registered at the
east edge before they travel to the allocator. The fingers are placed by their
connections to the sample broadcast, the symbol engine, the allocator and the
register file, as in the released block, and not beside their own macros,
because the engine makes every deskew write over one write bus (section 3.7).
Only that write bus and the eight read buses run to the macros. The combiner
stands where the read buses converge. A register stage added to one read bus
must be added to all eight, because the combiner's walk takes every captured
word from the same read. Channels and gaps are sized from the nets that cross
their mouths (section 6.2), and the local density of every region stays at or
below 60%.

12.5  Clock trees
-----------------

The clocks, their test clock muxes, the limits of section 7 and the clock
structure of section 7.1 are kept. Each finger's pilot dump registers form a
dump_early group at -1.0 ns, eight groups in all.

The larger core lengthens the trees. Release 1.3.1's latest clk_core pin
reads 3.387 ns at ss (run record R15), about 2,400 um of route from its pin. In
a core of 2,325 x 1,661 um a west pin at mid-height lies about 3,150 um from
the east corners, where macros, capture registers and east port registers
stand, and the extra 750 um costs about 0.4 ns at the kit's best repeater rate.
The latency budget of section 7.1 is therefore redone for each floorplan
candidate before the choice, and the clock pins and the test clock mux stand
where that budget puts the roots. The tree stage's estimate read the latest
pin 0.17 ns early on the released layout (run record R12), so the tree stage
aims at 3.03 ns on its own estimate, 0.3 ns under the 3.5 ns limit less that
error.

The clock network's share of the power on the workload stays at or below 18%.
Release 1.2 measured 17.1% (run record R13), and the larger core's ungated
tree is allowed the rest.

The budget was redone at the tree stage of both candidates (run record R16,
section 3). With the clock pins on the west edge at the band's height, the
first full pass read clk_core 4.857 ns and scan_clk 4.901 ns at ss routed, skew
0.706 ns, and two of the eight groups off plan (run record R17). The tree
stage read the same tree 0.85 ns early, so the aim of 3.03 ns rests on an error
that the derivative does not have. Clock pins at the north end of the gap
between the north pairs, with the tree built from the core's centre, read 0.7
ns later at the tree stage. The clock trees are the derivative's open item.

12.6  Spare cells
-----------------

The derivative carries spare cells for later metal-only changes, about 1% of
the standard-cell area (about 7,600 um2). They stand in small clusters of an
inverter, a NAND2, a NOR2, a 2:1 mux, a buffer and a scan flip-flop, spread
over every logic region in proportion to its area. Every input is tied
through a tie cell and every output is left open. The spares are kept through
repair, count in the utilization and are listed with their places in the
hand-off.

A cluster holds two inv_2, a nand2_2, a nor2_2, a mux2_2, a buf_2, an
sdfxtp_1 and the conb_1 that ties them, 66.3 um2. The layout places 101
clusters (1.0% of the cell area when they are made, 6,698 um2) over the free
logic area, cut at the SRAM edges into spans, after global placement. Every
cell but the flip-flop is dont_touch, since the tree builder stops at a
dont_touch register. ``make rake8-spare-list`` lists them from the final
layout and fails where one is missing or untied.

12.7  Test
----------

Scan follows section 8. Every functional register is stitched into one of
eight chains, scan_in[7:0] to scan_out[7:0], balanced to within one register.
With R functional registers every chain is ceil(R / 8) or one register
shorter, and one full load takes ceil(R / 8) scan_clk cycles. The first
synthesis of the derivative has 10,852 registers, which gives chains of about
1,357. The layout stitches chains of 1,356 to 1,357 registers, with lockup
latches where chain 7 passes from clk_core to clk_adc and to hclk (run record
R17).

Spare flip-flops are named by a fixed prefix, stay outside the chains and have
their clock tied low. They carry no function, so a chain through them would
only lengthen every shift. A metal-only change that uses one stitches it into a
chain or clocks it from the nearest leaf at that time. The scan check counts
the spare flip-flops apart from the functional registers and fails on any
functional register outside the chains.

12.8  Verification
------------------

The derivative has its own testbench (tb/noia_rake8_tb.sv) and its own cases
(tests/cases8), generated by the reference model at FINGERS_PER_BANK = 4. The
locked testbench and cases of section 9.1 stay those of the released block.
The derivative's workload keeps all eight fingers active on both antennas and
prints the same FIGURE lines, held to 320 cycles per symbol and no dropped
samples. Coverage, mutants, release 1.3's merge cases and release 1.3.1's
allocator bench (make rake8-unit) run at eight fingers.

The derivative's limits cap the cell count, the clock-power share, the die
area (4.165 to 4.235 mm2, around the outline of the RTL freeze) and the
block's power on its workload at tt, at most 90.6 mW. The ceiling is release
1.3.1's power by unit scaled by each unit's count: the SRAMs and fingers by
8/6, the clock network by the registers (10,852 against 8,660) and the
repair, port and fill cells by the synthesized cells (55,265 against
44,173), the other units as in release 1.3.1. Scaled by unit counts alone,
with the clock network and repair cells at release 1.3.1's figures, it would
be 86.05 mW (run record R17, section 5).
