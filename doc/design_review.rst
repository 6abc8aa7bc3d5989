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
the same way. Rows V11 onward come from a review of the change of release
1.3, the merged-path retirement of the NOIA-RAKE design specification, section
3.10, made the same way on the patched allocator. Rows D1 to D5 come from a
review of the derivative noia_rake8 (NOIA-RAKE design specification, section
12), made the same way against the requirements, the released block's run
records and the derivative's limits, where the block goes from six fingers
and macros to eight. A finding is High when it gives wrong output or a missed
sign-off target, and Medium otherwise. The last
column names the testbench run (plusarg ``test``, with ``then`` for the merge
cases that follow it) or the check that covers the case. All twelve testbench
runs pass on the RTL with six fingers, the twelve runs of release 1.3's
testbench pass on its patched RTL with the merge cases, and the floorplan
check, the four-state reset bench (tests/xstate), the scan shift bench
(tests/scan) and the clock target check (flow/checks/clock_targets.py) are in
place. Rows D1 to D5 are covered by the derivative's own layout runs and
benches, which the last column names with their run records. Rows D6 to D13
are the faults that the derivative's closure found in its own plan and flow,
rows D14 to D19 those of the review of its release 2.0, rows D20 and D21
those that the layout of the corrected RTL found (release 2.2), and rows C1
to C5
the defects found at the ports of release 1.3.1 and noia_rake8 that release
1.3.2 and noia_rake8's release 2.2 correct (eco/corrections.patch).

In rows V11 onward an action (an assignment, a retirement or any other
decision of a report) is taken in cycle a, and a judgement is named by the
cycle of its judge stage, so its select and measure stages lie two cycles and
one cycle earlier. Where a row says so, the case was also simulated on the
patched allocator alone, with the fingers' command and status registers
modelled, in a bench that the project does not keep. The allocator bench of
the change (tests/eco_unit, make eco-unit) is kept and passes. It runs the
patched allocator and register file with the same finger model, reaches the
cases that the top-level testbench leaves uncovered in rows V11, V14, V15,
V17 and V22, each at a cycle that its log names, and checks them against the
specification and the reference model's merge rule. The findings V13, V16
and V19 are open, and the RTL and the cases are as release 1.3 has them.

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
   * - V11
     - No fault found. CTRL.MERGE_RETIRE written in cycle w holds its new
       value from w + 1. A judgement whose measure stage lies in w + 1 or
       later takes the new value, and one measured in w or earlier takes the
       old one, even where its judge stage lies in w + 1. A mark set by the
       judgement in cycle x is not judged away: once a round is complete the
       finger is retired in x + 1, and within a round it is judged again six
       cycles later, no earlier than the end of the round in a + 11, where
       the retirement takes priority. Clearing the bit thus cancels no mark
       except behind a report (V13). Simulated with the bit cleared at eleven
       offsets around a finding: the finger was retired and counted whenever
       its measure stage came before the clear, and kept otherwise.
     - none
     - None needed. The bit is taken in the measure stage, as the
       specification states.
     - test=reset_adc then=merge_write (set and cleared in traffic),
       test=window then=merge_window (set while fingers wait). A write in
       the cycles of a finding, which the model keeps away from findings:
       make eco-unit, clear_w and set_w (the bit written from three cycles
       before the judge cycle x to two after it). Cleared in x - 1 or later,
       the finger was retired and counted; cleared earlier, it stayed. Set
       in x - 1 or later, it went one round later. Hand mutant
       merge_mark_needs_bit, which the top-level testbench passes
   * - V12
     - No fault found. An action in a drives the finger command in a + 1,
       the finger registers it in a + 2 and its state, delay and antenna
       change at the end of a + 2. The stored energy of an assigned finger
       is written at the end of a + 1. settle reads 5 in a + 1, so the
       judgements of a to a + 4 are void and the first valid one, in a + 5,
       selects in a + 3 and measures in a + 4. Its select stage sees the new
       state with no cycle to spare, as the window test of release 1.2 does,
       and the new energy with one. The action clears every mark in a, so no
       mark made on old state or old energy survives it. A report taken in
       the cycle of a finding acts first (V13), and one offered later waits
       behind srch_ready and is checked against the fingers as they stand
       after the retirement.
     - none
     - None needed.
     - test=allocator then=merge_ready (retire reports 4 to 10 cycles after
       the step, over the monitor's phases), then=merge_antenna (retirement
       by tag, assignment beside an idle finger), test=reset_ahb
       then=merge_count (an assignment beside each anchor every three
       symbols)
   * - V13
     - Finger 0 (energy 100) steps to 309 beside finger 1 (energy 900) at
       310 on antenna 0 with MERGE_RETIRE at 1. An add report for another
       path is taken in cycle t and decides in t + 8, a judgement between t
       and t + 7 marks finger 0, and CTRL is then written 0x1 before the
       report decides. The decision is an action and clears the mark, and
       the next round judges finger 0 with the bit at 0, so the finger stays
       and RETIRED_MERGED reads 0. The NOIA-RAKE port and register
       interface, section 8, says that clearing the bit does not cancel a
       waiting retirement, and that srch_ready stays low until the
       retirement once the finding is made. The specification's rule that a
       mark stands until the next action is what the RTL does. Simulated for
       reports taken 0 to 14 cycles after the step, with CTRL written a few
       cycles after t: the finger stayed for findings made in t to t + 3.
     - Medium
     - Open. Proposed: the two rows of the interface's section 8 state that
       the decision of a report processed while the monitor finds a merged
       finger clears the mark, and that the finger is then judged again with
       the bit as CTRL holds it. Assumptions 11 and 12 of the model
       (NOIA-RAKE test vector cases, section 6) follow the same text.
     - Not covered: the model stops with an error where a report acts
       while a finger waits, except in merge_ready, which never clears the
       bit
   * - V14
     - No fault found. CTRL.RUN at 0 or the synchronized ADC break gives
       halt. In the idle state halt is an action in every cycle: every
       finger is retired, the marks and the round count are cleared, settle
       is loaded again, and window_retire is blocked, so a standing mark is
       retired with the other fingers and counts nothing. A monitor
       retirement issued in the cycle before halt is counted once. A report
       in its scan decides with halt at most eight cycles after it was
       taken, and that decision retires every finger. After the last cycle
       h of halt the first valid judgement is in h + 5. Simulated with RUN
       cleared at 13 offsets around a finding: no count where RUN fell in
       or before the cycle of the retirement, one count otherwise.
     - none
     - None needed.
     - test=reset_adc then=merge_write (RUN cleared in the write that sets
       the bit, a merged pair met by an ADC break, the bit set during it).
       RUN falling in the cycles of a finding: make eco-unit, run_w (RUN
       written from three cycles before the judge cycle x to three after
       it). Every finger was retired, srch_ready stayed low and no mark was
       retired after RUN fell. RUN written in x - 1 or earlier counted
       nothing and in x + 1 or later counted 1, as the specification fixes.
       Written in x, where the halt and the merged retirement fall in one
       cycle and the specification leaves the count open, it counted 0
   * - V15
     - No fault found for three fingers within 1 of each other. With
       fingers 0, 1 and 2 on antenna 0 at 300, 300 and 301 and equal stored
       energies, the round after an action marks finger 1 (finger 0 wins the
       tie by its index) and finger 2 (fingers 0 and 1). Finger 1 is retired
       in a + 11, finger 2 one round later in a + 22, and finger 0 stays.
       With finger 0 the weakest and fingers 1 and 2 equal, fingers 0 and 2
       go in that order and finger 1 stays. The first case was simulated.
     - none
     - None needed.
     - test=allocator then=merge_three (distinct energies), then=merge_tie
       (a tie of two). A tie of three: make eco-unit, tie3_action (fingers
       0, 1 and 2 at 300, 301 and 301, the bit set before an assignment
       decides; fingers 1 and 2 went in that order a round apart), tie3_phase
       (the bit set at each of the six phases; finger 2 went first in one,
       finger 1 in five, both went and finger 0 stayed) and tie3_wrap
       (fingers 1, 3 and 5 at 16383, 0 and 0 after a retirement by tag;
       fingers 3 then 5 went). Hand mutant merge_tie_next_index, which the
       top-level testbench passes
   * - V16
     - Fingers 0, 1 and 2 on antenna 0 at 10, 11 and 12, with stored
       energies 900, 500 and 100, stand with MERGE_RETIRE at 0, and CTRL is
       then written 0x5. Finger 1 is merged by finger 0 and finger 2 by
       finger 1. Once a round is complete, window_retire acts in the cycle
       after the first mark is set. If the first measure stage after the
       write is finger 2's (one phase in six), finger 2 is retired first and
       finger 1 a round later, so finger 0 stays alone and RETIRED_MERGED
       counts 2. In the other five phases finger 1 goes first, finger 2 then
       lies 2 from finger 0 and stays, and the count is 1. The
       specification's order (lowest-numbered finger first, every mark
       voided by the next action) gives the second result. The model keeps
       finger 2 due after finger 1 goes and stops with an error when it
       falls due no longer merged, so it cannot generate the case. Simulated
       at all six phases.
     - Medium
     - Open. Proposed: the monitor decides its retirements once per round
       of six judgements, from the marks of that round, which delays a
       retirement by up to six cycles. Otherwise the specification says
       that fingers are retired in the order found, and the interface's
       section 8 lists the outcome of such a chain as free.
     - Not covered: in merge_three both weaker fingers are merged by
       finger 0 itself, so either order retires both
   * - V17
     - No fault found. A write of CTRL with bit 1 set raises clear_counts
       one cycle later. RETIRED_MERGED (ALLOC_EVENTS bits 23:16) takes the
       update that every counter shares: 0 on a clear, then 1 added unless
       the value is 255. A retirement at 255 leaves 255, and a clear and a
       retirement in one cycle give 1. The same write loads RUN and
       MERGE_RETIRE from bits 0 and 2.
     - none
     - None needed.
     - test=reset_ahb then=merge_count (252, 255, CTRL written 0x7, then 4
       more), test=registers (CTRL read back with bit 2). A clear and a
       merged retirement in one cycle: make eco-unit, clear_c (the clear from
       two cycles before an increment from 1 to two after it; 1 up to and in
       the increment's cycle, 0 after it). Hand mutant
       merge_count_clear_wins, which the top-level testbench passes
   * - V18
     - No fault found. A judgement of finger k writes outside[k] and
       merged[k] together, and the retirement takes its event from the
       window mark of the finger it retires. A finger that is both outside
       and merged is therefore counted once, as RETIRED_WINDOW. Simulated
       with C moved past a merged pair: both fingers were counted as
       RETIRED_WINDOW, none as RETIRED_MERGED.
     - none
     - None needed.
     - test=window then=merge_window (finger 4 outside and merged), and
       the hand mutant merge_counted_twice
   * - V19
     - With C = 1024, finger 0 (energy 100) at 768 lies inside the window
       ((C - d) mod 16384 = 256) and finger 1 (energy 900) at 769 lies
       outside it (255), both on antenna 0, and both are marked in the
       round after an action. Finger 0 is merged and has the lower index, so it is retired
       and counted in RETIRED_MERGED, and finger 1 follows for the window a
       round later. The path that finger 0 still tracks inside the window
       keeps no finger until the searcher reports it again. With the indices
       exchanged, the outside finger goes first and the weaker finger,
       judged again with no stronger neighbour, stays. The pair arises where
       the weaker finger steps beside the stronger while that waits for its
       window retirement. Simulated in both numberings.
     - Medium
     - Open. Proposed: window marks are retired ahead of merged marks, so
       that the weaker finger is judged again after its partner has gone.
       While V16 is open the monitor's phase can still put the merged mark
       first.
     - Not covered
   * - V20
     - No fault found. Finger j lies within 1 of finger k at delay D when
       j's delay bits 13:1 equal those of D, or j's delay equals D + 1 for
       odd D and D - 1 for even D, in 14-bit arithmetic. For each of the
       16,384 values of D this gives the set D - 1, D and D + 1 modulo
       16,384: 16,383 and 0 match, 16,383 and 1 do not, and no distance of
       2 matches.
     - none
     - None needed.
     - test=allocator then=merge_tie (a pair that meets across the wrap),
       and the hand mutants merge_wrap_missed and merge_distance_zero
   * - V21
     - No fault found. The antenna of k is sampled in the select stage and
       that of every j in the measure stage. Neither changes without an
       assignment, which voids the judgement, so fingers of different
       antennas at one delay are never compared.
     - none
     - None needed.
     - test=allocator then=merge_antenna (fingers of both antennas at one
       delay), and the hand mutant merge_antenna_dropped
   * - V22
     - No fault found. Finger j counts only when its state in the measure
       stage is not IDLE, and finger k only when its state in the select
       stage was not IDLE, so the stale stored energy of an idle finger is
       never compared. A PENDING finger counts as non-idle in both places,
       with the delay and energy of its assignment. Simulated with a finger
       stepping beside a stronger PENDING finger: it was retired on its
       merged mark.
     - none
     - None needed.
     - test=allocator then=merge_antenna (idle j, hand mutant
       merge_idle_compared), then=merge_pair and then=merge_ready, and
       test=reset_ahb then=merge_count (a retired finger lies idle beside
       its stronger partner and would be counted again). A PENDING finger
       as j or as k: make eco-unit, pending_j and pending_tie (a finger
       stepping beside a stronger PENDING finger, or one of equal energy and
       lower index, was retired) and pending_k (a PENDING finger beside a
       stronger one was retired while PENDING). Hand mutant
       merge_pending_ignored, which the top-level testbench passes

   * - D1
     - Release 1.3.1's latest clk_core and scan_clk pins read 3.387 and
       3.435 ns at ss, about 2,400 um of route from the clock pin. In a
       2,325 x 1,661 um core a west pin at mid-height lies about 3,150 um
       from the east corners, where macros, capture registers and east port
       registers stand. The extra 750 um costs about 0.4 ns at the kit's best
       repeater rate, which gives about 3.8 ns against the 3.5 ns limit, and
       the floorplan was to be chosen on overflow and slack alone.
     - High
     - Each floorplan candidate is also judged on its latest clock pin and
       skew at the tree stage. The clock pins and the test clock mux stand
       where the candidate's latency budget puts the roots, and the tree
       stage aims 0.3 ns under the limit less the estimate's error of
       0.17 ns.
     - Clock budget and clock target check at the tree stage for each
       candidate (run record R16), clock target check on the routed layout
       at ss in both modes (run record R17)
   * - D2
     - The merged-path test was release 1.3.1's worst path (+0.127 ns) with
       six fingers in one 637 x 1,474 um plaza. Placing each finger beside
       its own macro spreads eight fingers over about 2,000 x 1,400 um,
       adds wire that 0.23 mm alone uses up, and sends each finger's 150 dump
       nets across the die to the shared engine. The reason given for it was
       wrong, because the engine makes every deskew write over one write
       bus.
     - High
     - The fingers are placed by their connections to the sample broadcast,
       the engine, the allocator and the register file, and only the write
       bus and the read buses run to the macros. The paths into the
       merged-path test are read at the first placement at eight fingers and
       pipelined in the RTL before freeze where their slack is within 5% of
       the period.
     - Placed timing at eight fingers with the paths into the merged-path
       test and the assignment (run record R16). Release 1.3's merge cases
       at eight fingers in the derivative's testbench (tb/noia_rake8_tb.sv)
       and the allocator bench at eight fingers (make rake8-unit)
   * - D3
     - Two of the three planned floorplan candidates, rows of 3, 3 and 2 and
       rows of three with the last two in the middle band, are one
       arrangement. It was placed at eight fingers in run record R02, where
       28% of the die overflowed, up to 365%. A macro turned by 90 degrees
       has its met4 supply sides (x = 4.76 to 6.5 and 676.6 to 678.34 um in
       its own frame) parallel to the met5 straps, and met4 over the macro is
       obstructed, so the macro grid finds no crossing and the macro is
       unpowered.
     - High
     - The middle-row pattern is recorded as R02's result and is no
       candidate. The candidates are two rows of four turned macros with
       paired port-0 gaps, and rows of three against the edges facing one
       central plaza with the last two turned and paired at one end. Each
       turned macro gets met5 straps over its turned met4 sides, and the
       floorplan check's orientation rule covers R90 and R270.
     - Supply check of the grid stage, and sign-off's grid, LVS and IR-drop
       checks on the chosen layout (run record R17). First global-route
       overflow of both candidates beside R02's (run record R16)
   * - D4
     - Spare cells of 1% of about 0.76 mm2 make about 7,600 um2, some 120
       clusters, each with a scan flip-flop whose inputs are tied. The scan
       check requires every register in one of eight balanced chains and
       fails on them.
     - Medium
     - Spare flip-flops carry a fixed name prefix and stay outside the
       chains with their clock tied, for the reason given in the
       specification's section 12.7. The scan check counts them apart from
       the functional registers.
     - Scan check of the floorplan check on the derivative's placed layout,
       with the spares counted apart, and its fixture with one functional
       register left unstitched, on which it must fail
   * - D5
     - The derivative's limits hold clock_power_mw / power_mw to 0.18 while
       citing the six-finger block's 17.1%. On a workload near 90 mW the 0.9
       points allow about 0.8 mW more, and a ratio passes when all power
       grows.
     - Medium
     - Partly taken. The share stays at 0.18, because the larger core's
       ungated tree (about 5.7 mW on the six-finger block) grows with the
       die's side by about 12%, which alone moves the share by about 0.7
       points, and the limits' comment says so. A ceiling on the block's
       power, derived by unit from release 1.3.1's power on its workload and
       scaled by each unit's count, joins the limits at RTL freeze.
     - Release 1.3.1's power by unit on its workload at tt, recorded (run
       record R17), and sign-off's power figures on the derivative's
       workload
   * - D6
     - On floorplan (b) the combiner and the searcher's input registers stand
       at the band's east end, 2,390 um from the clock pins on the west edge.
       The kit's best repeated wire takes 1.84 ns over that distance, and the
       mux, a gate, a leaf and the levels of fan-out that 10,565 pins need
       from one root add about 2.1 ns, so a balanced tree lands near 3.9 ns
       against the 3.5 ns limit. A pin on the north or south edge lies
       farther from the plaza's corners.
     - High
     - Open. The tree stage takes 0.47 ns off the frozen layout's latest pin
       (gates copied by region, no weak cells in the upper levels, early
       leaves padded). A floorplan with the logic between the pairs
       (candidate (d), the pairs in the corners) read the latest pin only
       0.185 ns earlier at the tree stage and overflowed its first global
       route eight times as much, because the tree builder's depth for
       10,565 pins stays; floorplan (b) is kept.
     - Latency budget and tree trials (run record R18, sections 2 and 3),
       candidate (d) at the tree stage (run record R19, section 5), clock
       target check on the routed layout (run record R19)
   * - D7
     - The south-east SRAM stands against the core's east edge, so the pins
       of its port 1 face no site. Their tie cells stood 420 um away across
       the SRAM, and the net's via4 over the pins, joined to no diffusion
       below met5, breaks the via4 antenna ratio (10.67 against 6.00).
     - High
     - A strip of 20 um of rows east of the east pairs, and tie cells held on
       the free sites nearest the SRAM pins they hold.
     - Sign-off's antenna check and the stage's tie report (run record R18)
   * - D8
     - Spare-cell clusters whose grid points fell in the strips under the
       south SRAMs, where no rows stand, were legalized 211 to 367 um away,
       so the hand-off's spare places were not those the clusters were made
       for.
     - Medium
     - Clusters are made only where rows stand, on the free sites nearest
       their grid points, and held there.
     - make rake8-spare-list, largest move (run record R18)
   * - D9
     - The technology LEF gives minimum hole areas for met1 and met2 only, so
       the router closed two met4 hairpins with their own via4 landing into
       holes of 0.17 and 0.19 um2 that sign-off's DRC fails (m4.7).
     - Medium
     - The kit's hole areas for met3 to met5 are given to the router and its
       checker in the route stage.
     - Sign-off's DRC (run record R18)
   * - D10
     - Synthesis constraints moved away from the mode constraints lost their
       clocks without an error, synthesis built for area (44,413 cells) and
       the layout was 17 ns short at placement, and no stage failed.
     - High
     - A check after synthesis reads the clocks that its constraints create
       and its worst slack at ss, and stops the floorplan when a mode clock
       is missing or no path is timed.
     - make synth-check-bad on commit 5688ccb's synthesis log, in CI
   * - D11
     - The route stage's late-leaf step fed 228 leaves of the derivative's
       tree from upper nets on global routes. Each tap is kept when its own
       pins come earlier, but its load delays every other pin under the
       feeding net, so the routed tree came out 1.0 ns later than the tree
       stage's and clk_core's port skew failed.
     - High
     - The route stage reads a level's settings of its own, and the
       derivative leaves the step out.
     - Routed clock report and sign-off's port skew (run records R18 and
       R19)
   * - D12
     - Both modes hold scan_en constant, and the repair on the routed layout
       passes over the nets of ports under case analysis, while sign-off
       times their slews. The scan enable's nets to the 316 region copies of
       the clock gates, some routed 2.5 to 3.6 times their box, reached 0.80
       ns against 0.5 ns.
     - Medium
     - Partly closed. The repair stage lists the nets over the aim on the
       written extraction with the case inputs free, routes detours again
       and sizes drivers where they fit; three nets stay over (0.50 to 0.73
       ns) whose drivers found no room.
     - Sign-off's electrical check (run record R19, sections 3 and 4)
   * - D13
     - The parasitics that an extraction leaves in the router's session are
       not those that its timer reports at each scene, so a check that reads
       slews there after extracting saw 0.06 ns at ss at a register clock pin
       that the written extraction gives 0.27 ns (sign-off: 0.159 ns at tt).
     - Medium
     - The repair stage writes the extraction and reads it back per corner
       before it judges slews.
     - Repair-stage slow-leaf step and sign-off's clock slew check (run
       record R19, section 4)
   * - D14
     - The latency budget of release 2.0 (run record R18, section 2) priced
       the band's 2,390 um at the kit's best repeated wire of clkbuf_16,
       1.84 ns, where a clkinv_16 stage of about 1,000 um takes 0.26 to 0.30
       ns a millimetre by the ss Liberty, so the bound of 3.9 ns rested on
       the wrong cell and no attempt had changed that cell.
     - High
     - Taken as the fourth attempt at the insertion limit: a top level of
       clkinv_16 stages along the band with ribs into the plaza and the pair
       gaps, taps at the regions' centres and leaves below them. Its spine
       came within 0.1 ns a stage of the budget, and its latest register
       routed at 4.245 ns against 4.687, but the stages below the spine and
       the spread between regions left a skew of 1.82 ns and four groups off
       plan, so it is not released. Open.
     - Budget and trials S1 to S4, S4 routed (run record R20, sections 2 to
       4)
   * - D15
     - Release 2.0 traded clock power for latency without measuring which
       part of the clock network cost what.
     - Medium
     - The clock power report splits sign-off's clock network figure into
       components; on release 2.0, 7.57 of the 8.14 mW over release 1.3.1's
       scaled estimate lie in the ungated upper levels, the region copies of
       the gates, the doubled upper cells and the late-leaf taps. The power
       stays over the ceiling in release 2.1. Open.
     - make rake8-clock-power and its failing fixture (run record R20,
       section 5)
   * - D16
     - Nine pins stayed over the 0.5 ns slew limit because their drivers,
       repeaters, found no free site within 10 um to grow, and neither a
       buffer on the net nor a longer legal move was tried.
     - Medium
     - The repair stage gives such a net a buffer for its far loads on free
       sites halfway to them, lets a repeater move up to 40 um along its
       nets, and routes each pass until clean.
     - Sign-off's electrical check on release 2.1 (run record R20, sections
       6 and 7)
   * - D17
     - The slow-net step routed nets again beside paths with little slack
       and left the repair stage's own setup figure at -0.044 ns.
     - Medium
     - Where setup fails after the passes the stage's setup repair runs
       again; the stage reads +0.051 ns.
     - Repair-stage report and sign-off's slack check on release 2.1 (run
       record R20, sections 6 and 7)
   * - D18
     - The derivative's skew schedule was titled and worded for noia_rake
       and gave the groups' latency at ss and ff but not at tt.
     - Low
     - The schedule names the level that it was measured on and gives each
       group's latency and offset at ss, tt and ff.
     - The derivative's skew schedule, generated on release 2.1's layout
   * - D19
     - Release 2.0's record run ran in a second checkout with no locked
       limits beside it, so its lock item read not applicable.
     - Low
     - Release 2.1's record and release runs ran in the main checkout, where
       the lock item compares the limits.
     - Sign-off's lock item in release 2.1's record run (run record R20,
       section 7)
   * - D20
     - The floorplan left the two SRAM corners at the band's west mouth open
       to the placer, where the plaza's nets turn into the band and the
       repairs buffer them. On the corrected netlist the placement packed
       them to 80 to 92 %, global routes went round them (-0.704 ns on the
       register bridge's read path) and the repair stage's router could not
       close there, so a fresh build stopped.
     - High
     - Soft blockages of 120 um centred on those corners keep the placer's
       logic out, as at the gap mouths; the floorplan check accepts them
       there and nowhere else. The repair stage ends clean.
     - Placement congestion picture, route and repair stage reports, the
       floorplan check and its failing fixture (run record R22, section 2)
   * - D21
     - The tree stage trims a dump_early group with at most three clock
       buffers, the block's limit; on the corrected netlist five groups'
       taps landed 0.74 to 1.02 ns early and three buffers left them 0.21
       to 0.28 ns off plan.
     - Medium
     - The derivative's clock settings allow six; every group lands on
       plan, and the SRAM clock trims, which take two, are unchanged.
     - Clock target check on release 2.2's layout (run record R22,
       section 3)
   * - C1
     - With the FIFO empty, C at 0x1000 and four codes, a stall of 632
       cycles that starts 8 cycles after a symbol falls due loses the third
       symbol whole, because the combiner dropped a symbol at its due instant
       while the words of the oldest one were still in production.
     - High
     - A due symbol without room waits up to 63 cycles for it before it is
       dropped (specification, section 3.9).
     - Stall bench at six, eight and ten fingers (make stall-sim, and
       stall-sim-bad on the RTL before the correction)
   * - C2
     - rst_adc_n alone in traffic, with the running synchronizer's input 3
       to 12 ns later than the write side's reset: the read side pops once
       on the cleared write pointer and broadcasts the word written eight
       samples earlier; at 0 ns a word written during the reset can be
       broadcast.
     - High
     - The read side's synchronizer of the write side's reset holds its
       pops and pointer, and the reset clears the write pointer only after
       that synchronizer has stopped the pops (specification, section 3.2).
     - Sample FIFO bench at 0 to 12 ns (make fifo-sim, and fifo-sim-bad on
       the FIFO before the correction); sign-off's crossing check
   * - C3
     - Ten fingers dumping in one cycle: the engine serves the last after
       103 cycles and its 100-cycle assertion stops the simulation.
     - Medium
     - The assertion's bound is 9 x NUM_FINGERS + 14 cycles, the engine's
       measured worst plus one (specification, sections 3.7 and 12.2).
     - Bound case at six, eight and ten fingers (make bound-sim, and
       bound-sim-bad on the RTL before the correction)
   * - C4
     - Shift entered two cycles after a common dump: scan_en opens every
       clock gate, the engine's operand bank reloads in every cycle, finger
       0's slot valid bit is never set and its bound assertion fires.
     - Medium
     - Every assertion that guards functional behaviour is off from the
       rise of test_mode until the core reset after test has acted
       (specification, section 8).
     - shift_pending run at six, eight and ten fingers (make bound-sim, and
       bound-sim-bad). The gate of the assertions other than the engine's
       was not seen to fail: the late_reset run at six fingers passes with
       checks_off taken out of every unit but the engine.
   * - C5
     - The release 1.3 bench's registers run fails its retirement offset
       check at ten fingers, before and after the corrections: its retire
       offsets 8 to 17 read BBCCCCCCCC, so they do not span the symbol end.
     - Low
     - Cause: the run's window. At six and eight fingers the two offsets
       that step the delay and discard the symbol are 10 and 11
       (AABBCCCCCC); at ten fingers they are 8 and 9, and a copy of the
       bench whose window starts at offset 4 passes there (AAAABBCCCC):
       exactly two such offsets, in order, as the run requires. Why the
       band lies two cycles earlier at ten fingers was not analysed. The
       bench is unchanged; no level builds ten fingers.
     - Registers run of the release 1.3 bench on the corrected RTL at six
       (CI), eight and ten fingers, and at ten with the window from 4 (run
       record R22, section 5)
   * - C6
     - rst_adc_n falls 10 to 490 ps before a clk_core edge with a pop due,
       while clk_core reaches the timeline's registers 100 to 400 ps before
       the read side's: the guard of C2, cleared asynchronously by the write
       side's reset, drops the pop at the read side after the timeline has
       taken it, and the first sample after the break carries timeline 64
       after 62 (5, 10 and 20 of 25 trials).
     - High
     - The write side's reset reaches the read side only through a two-flop
       synchronizer and a release register, and the write pointer is cleared
       only at the reset's third clk_adc edge, after that synchronizer has
       stopped the pops (specification, section 3.2).
     - Sample FIFO skew bench at 0, 100, 200 and 400 ps (make fifo-skew-sim,
       and fifo-skew-sim-bad on the FIFO of release 1.3.2)
   * - C7
     - Test left with the fingers' dumps pending and the resets asserted
       4.5 us later: the engine's bound assertion fires 0.40 to 0.84 us
       after test_mode falls, at six, eight and ten fingers, because the
       gate of C4 ended with test_mode.
     - Medium
     - The gate holds until the core reset after test has acted
       (specification, section 8).
     - late_reset run at six, eight and ten fingers (make bound-sim, and
       late-reset-sim-bad on the RTL of release 1.3.2)

The review also recomputed the static IR drop with 32 mW of SRAM, the east, AHB
and ADC port budgets, the hold-buffer area, the AHB pins through one widened
gap, the crossing bounds of 12.207 ns and the 8-entry sample FIFO, and found
that they close (NOIA-RAKE design review of the architecture plan, section
Checked and found to close). The review of the derivative recomputed its sizing
(a core of 3.86 mm2 at 1.4:1 with the macros at 59%), the finger status offsets
and the 4-bit contributing count at eight fingers, the combiner's sum width,
the engine's 100-cycle bound, the six-cycle carrier loop, the dump_early
offsets, the hold-buffer area, the SRAM capture, the IR drop at 32 mW, the scan
ports, and the clocks, ports, corners and crossings of the derivative's limits,
and found that they close too. It estimated the engine's service at about 78
cycles at eight fingers, where 86 cycles were measured on the RTL (NOIA-RAKE
design specification, section 12.2).
