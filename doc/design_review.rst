.. =============================================================================
.. design_review.rst : design review results and their coverage
.. =============================================================================

##########################
NOIA-RAKE design review
##########################

The architecture plan of NOIA-RAKE was reviewed against the requirements
alone, by readers who had no part in writing it. They worked concrete cases
through the plan step by step and reported only faults that they could show
with a failing case. The plan was then fixed, and this table keeps the result.

Rows R1 to R14 are the findings of the NOIA-RAKE design review of the
architecture plan, section Findings. Rows S1 to S4 come from a second review of
the plan, and their fixes are the departures listed in the NOIA-RAKE design
specification, section 10. The sources are the NOIA-RAKE block implementation
specification (the requirements) and the NOIA-RAKE architecture plan. Row C1
records the change of finger count after the first synthesis, reviewed in the
same way. Rows V1 to V5 come from a review of the changes of release 1.1 (the
despreaders' clock gates, the clock structure of the specification's section
7.1 and the outline of its section 6.1), made the same way by a reader who
had no part in them. Rows V6 to V10 come from a review of the changes of
release 1.2 (the clock pins on the west edge, the channel split, the clock
tree's inverters and copies, gate placement and the late-leaf taps), made
the same way. A finding is High when it gives wrong output or a missed sign-off
target, and Medium otherwise. The last column names the testbench run (plusarg
``test``) or the check that covers the case. All twelve testbench runs pass on
the RTL with six fingers, and the floorplan check, the four-state reset bench
(tests/xstate), the scan shift bench (tests/scan) and the clock target check
(flow/checks/clock_targets.py) are in place.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With C = 15,400, a finger assigned at timeline 6,000 to a path at delay
       200 is counted in 118 symbols whose slots it never wrote, and every
       replace or core reset does the same with old SRAM contents.
     - High
     - One valid bit per finger and slot, set after the engine's fourth write
       and cleared once the symbol is combined (see S1). The engine restarts
       its pilot and noise state at a path's first dump.
     - test=alignment and test=allocator (replacements), test=reset_core
       (old SRAM contents after a core reset), and the four-state reset bench,
       whose SRAMs start unknown
   * - R2
     - A path assigned later than C - 128 - L, or walked there by the code
       loop, is read before it is written.
     - High
     - The allocator admits only delays with (C - d) mod 16384 in 256 to
       16,256 and retires a finger whose tracked delay leaves that window.
       Both events are counted.
     - test=allocator (report outside the window), test=window (drifting
       path retired by the window monitor)
   * - R3
     - Paths at 120 and 130 half-chips give one transmitted symbol the indices
       j and j + 1 when the index comes from the raw timeline.
     - High
     - The symbol index is (timeline - delay) / 128 modulo 128.
     - test=alignment
   * - R4
     - With samples three cycles apart, a strobe-driven NCO and table derotate
       the first new-phase sample at edge 7 or 8 after the dump.
     - High
     - The filter updates the NCO at once and the sine and cosine are
       refreshed every cycle. Dump at 0, discriminator at 1, filter at 2,
       table at 3, derotated sample by 6.
     - test=carrier, with the six-cycle assertion on every update
   * - R5
     - A reset of either side during a register write makes the core write 0
       to address 0, repeat the write, or answer with the wrong response,
       depending on the clock phase.
     - High
     - Four-phase level handshake, holding registers without reset loaded
       only at a request's start, a wait for a zero acknowledge after either
       reset, and a core that acts only on a request rising after its own
       release. The outcome of each case is specified.
     - test=handshake_sweep
   * - R6
     - A write in the first hclk cycle after hresetn release is lost behind a
       synchronizer yet answered OKAY.
     - Medium
     - hresetn is used directly, as the fabric releases it on an hclk edge,
       and is timed with recovery and removal checks.
     - test=reset_ahb, test=handshake_sweep
   * - R7
     - A 1 us ADC reset loses 32 to 35 samples, so the timeline lags the signal
       and the searcher cannot see it.
     - High
     - New output srch_epoch marks timeline 0 as the searcher's reference. An
       ADC break retires every finger.
     - test=reset_adc
   * - R8
     - During a 2 us core reset the FIFO write side fills, counts 57 overflows
       and starts the core on stale samples, with a release that is a recovery
       hazard on clk_adc.
     - Medium
     - The core reset holds the write side empty without counting, through
       the clk_adc reset synchronizer.
     - test=reset_core (FIFO_OVERFLOW_COUNT read as 0 after the release),
       and the crossings check of sign-off
   * - R9
     - The FIFO, timeline and eight fingers (27,300 cells, 0.415 mm2) fill the
       0.57 mm2 plaza to 73% while the channels sit at 27 to 40%.
     - High
     - Logic is shared by area at no more than 60% local density. The plaza
       keeps the FIFO, timeline and five fingers, and the rest go to the west
       ends of the channels.
     - floorplan check after global placement (density of every free
       region), see also C1
   * - R10
     - The SRAM read path and the read bus close without offsets, yet an SRAM
       group at -1.0 ns would push a +1.5 ns loop group to 3.7 ns insertion.
     - High
     - Only dump_early is planned. A further group is added only where placed
       timing shows that a borrow beats a pipeline stage. No sink's latency
       may pass 3.5 ns at ss, and the flow aims 0.3 ns below that.
     - clock target check (flow/checks/clock_targets.py) after routing: insertion
       judged at ss, reported at tt and ff
   * - R11
     - With clk0 1.0 ns early, the capture edge falls where the macro model
       turns dout0 unknown, which neither static timing nor a zero-delay
       netlist simulation sees.
     - High
     - No SRAM group. clk0 and its capture registers share a leaf, and capture
       is at most 0.3 ns after clk0 at both corners.
     - clock target check (flow/checks/clock_targets.py) at ss and ff after routing
   * - R12
     - The planned 48% on a 3.53 mm2 core reads about 82% in sign-off, and a
       48% utilization setting in the flow builds a 5.99 mm2 core.
     - Medium
     - The outline is set by die and core area. Utilization is the project's
       figure, and the documents say what sign-off's figure counts.
     - floorplan check, which prints both figures
   * - R13
     - An output FIFO that drops every third symbol of one code still gives a
       median interval of 320 cycles.
     - Medium
     - The figure is (last - first) / (count - 1) for the worst code at an
       exact 5:2 clock ratio, and a missing symbol or an unprovoked overflow
       fails the run.
     - test=workload (both figures printed), and test=backpressure for
       provoked drops
   * - R14
     - ahb_htrans[0] is unread once BUSY is IDLE, and the SRAM view's 0.04 ns
       pin slew limit cannot be met, so two sign-off checks fail as the plan
       stands. Macro gaps narrower than 60 um are hard to place on this kit.
     - Medium
     - The unread input is listed with its reason. The SRAM view is copied at
       run time and the macro pin is listed. Macro gaps are at least 60 um.
     - structure check of sign-off (unread input listed), electrical check
       of sign-off, floorplan check for the gaps
   * - S1
     - A finger that starts at symbol 10 and retires at 50 matches its written
       window again 128 symbols later, so stale slots are added, and one that
       lives 129 symbols has a window of 10 to 11.
     - High
     - The written window is replaced by one valid bit per finger and slot,
       cleared by the combiner after reading, by an ADC break and by a core
       reset.
     - test=lap (a finger from symbol 10 to 50, then idle past the lap of
       its slots), test=window, test=alignment and test=allocator
       (retirements and replacements), test=reset_adc (bits cleared by the
       break)
   * - S2
     - Drift of 10 ppm moves every path 328 half-chips per second out of the
       window, and writing C from 1000 to 990 at timeline 128m + 995 loses
       symbol m, while 1010 at 128m + 1005 emits it twice.
     - High
     - The combiner keeps its own symbol counter m, due when (timeline - C -
       128m) mod 16384 < 8192. Software follows FINGER_STATUS and moves C in
       steps of at most 64 half-chips.
     - test=window, with C stepped five times in traffic and a drifting
       path followed and retired
   * - S3
     - rst_core_n falling during an AHB read in wait states reaches the
       response registers at different times, and rst_adc_n clears the FIFO
       read side and the fingers while the timeline, allocator and combiner
       run.
     - High
     - Asynchronous assertion only into the FIFO write side, where every
       receiving register is reset. Live logic in another domain acts
       synchronously on a two-flop copy.
     - test=reset_core, test=reset_adc, test=handshake_sweep, the
       four-state reset bench, and the crossings check of sign-off
   * - S4
     - No rule covers a full output FIFO, and the FEC decoder cannot detect a
       lost symbol.
     - Medium
     - An 8-word FIFO that drops a symbol whole when its codes do not fit,
       with STATUS.SYM_DROP, SYMBOL_DROP_COUNT and the sequence number
       m[3:0] in every word.
     - test=backpressure, test=registers
   * - C1
     - The first synthesis gives 40,797 cells at FINGERS_PER_BANK = 3, the
       count nearest 40,000, so the block has six SRAMs. The plan's outer
       rows of three macros then need 2,169 um of width, while the core that
       48% at 1.4:1 gives is about 2,050 um wide.
     - High
     - Six fingers. Three rows of two macros in the east part of the core
       (north row bank 0 fingers 0 and 1 in R0, middle row finger 2 of each
       bank in R0, south row bank 1 fingers 0 and 1 in MX) and a full-height
       west plaza that holds every finger. The outline follows the measured
       cell area.
     - floorplan check (macro rows and orientation, utilization, aspect
       ratio, density) and the placement run
   * - V1
     - A late point (a leaf buffer or a clock gate) was moved by the tree's
       mean less its registers' mean, which is positive for a gate whose
       latest register is late but whose mean is early: the tap then lands
       later, and a finger gate with registers from 3.05 to 3.45 ns would end
       near 3.54 ns, with nothing measuring the result.
     - High
     - The shift aims the latest pin at the tree's mean plus the margin, a
       shift that is not earlier by at least the aim tolerance is not made,
       and a tap that leaves the latest pin no earlier is taken out again.
     - clock target check on the routed layout (insertion delay, skew)
   * - V2
     - A leaf buffer of the ungated tree that also drives clock gates moves
       them when its input moves, but only its own registers were measured:
       ten late registers and a gate whose registers sit at 2.95 ns on one
       leaf give a skew of 0.72 ns.
     - Medium
     - A leaf is measured by every clock pin below it, gated registers and
       SRAM clocks included, its earliest pin is kept at or after the tree's
       earliest register, and a gate below a moving leaf moves with it.
     - clock target check (skew outside groups, capture after clk0)
   * - V3
     - The specification's outline tables, the README and the integration
       notes still gave release 1.0's outline after the floorplan took a
       routed area of 0.640 mm2, which is a value set to reach the die-area
       goal, not a measured one.
     - Medium
     - Specification, sections 6.1 and 6.2, re-derived with the reason for
       0.640 mm2; README and integration notes updated.
     - floorplan check (utilization, aspect ratio) and the sign-off goal on
       die area
   * - V4
     - The placement log said the combiner was padded to a fill of 0.35,
       while its region is sized for 0.45 and the padding only makes the
       placer spread it.
     - Medium
     - The log gives the padding ratio and the combiner's real fill, and the
       comment says how the padding acts.
     - placement log
   * - V5
     - The specification's section 7.1 and record R10 counted eight
       despreaders per finger; the RTL has seven.
     - Medium
     - Seven, in both.
     - --
   * - V6
     - Capture gates 4 and 5 share a clock net, and deskew 1's request gate
       shares its capture gate's net. A late-leaf tap on one of these gates
       moved every SRAM clock on the net with it: with deskew 1's request
       registers 0.165 ns late, SRAM 1's clk0 would move 0.17 ns earlier
       while its capture registers stay, and capture after clk0 passes the
       0.3 ns limit once the shift exceeds 0.22 ns.
     - High
     - Only the SRAM clock whose capture registers lie below the gate that
       moves goes with it. The fault did not arise on the release layout,
       which rebuilds byte-identically with the fix (run record R13).
     - clock target check (capture after clk0)
   * - V7
     - The specification said each gate sits up to 290 um from its registers'
       centre and keeps a whole clock period for its enable; centring moved
       seven gates more than 500 um, and the enable path of the farthest
       starts after the gate's clock.
     - Medium
     - Text corrected; the stage prints the farthest move, and the enable
       paths are timed with all others (worst slack 2.40 ns at ss on the
       release layout).
     - sign-off setup check (clock-gating paths)
   * - V8
     - The channel script sized channel S from the router's capacity where
       the channel was over-full and from the track count elsewhere, so on
       release 1.2's layout it gave release 1.1's split (104 um) back.
     - Medium
     - The script sizes a channel for its wires at the router's measured
       share of the track count (81%) on every layout; both layouts give
       128.6 um.
     - make channel-tracks
   * - V9
     - The clock settings said every cell added by hand is a buffer, but a
       copy of an upper cell takes its cell's master (five copies are
       inverters), and the stage's log counted 75 doubled cells where 32
       copies stood.
     - Medium
     - Comments and specification say so; the log counts the copies made.
     - tree-stage log
   * - V10
     - The integration datasheet gave release 1.2's pins beside release
       1.1's outline source and insertion delays.
     - Medium
     - Datasheet figures taken from run record R13.
     - --

The review also recomputed the static IR drop with 32 mW of SRAM, the east, AHB
and ADC port budgets, the hold-buffer area, the AHB pins through one widened
gap, the crossing bounds of 12.207 ns and the 8-entry sample FIFO, and found
that they close (NOIA-RAKE design review of the architecture plan, section
Checked and found to close).
