.. ============================================================================
.. r18_derivative_closure.rst : noia_rake8 closure and release 2.0
.. ============================================================================

###############################################################
R18  Derivative noia_rake8: closure and release 2.0
###############################################################

1  Runs
=======

The latency budget of section 2 reads the layout on the frozen outline of
record R17 (commit be807c8, final DEF cd7fa342) with ``make
rake8-clock-budget``, which now traces scan_clk in the shift mode as well as
clk_core. The tree trials of section 3 ran the clock-tree stage on that
layout's placement in build folders of their own, at 4 threads, and are
judged at the tree stage (the stage's clock report and the latency notes in
its log). The closure layout of section 4 is built by ``make rake8
THREADS=4`` from an empty build folder and signed off there; section 5
traces its trees, and section 6 rebuilds the released block.

2  Latency budget of the frozen layout
======================================

The budget times the routed layout at ss_100C_1v60 on its extraction, the
same layout on the tree stage's wire estimate, and the tree stage's own
layout. The latest and median pins, in ns:

=====================  =========  ========  ========  =========  ========  ========
Session                clk_core                       scan_clk (shift)
---------------------  -----------------------------  -----------------------------
\                      earliest   median    latest    earliest   median    latest
=====================  =========  ========  ========  =========  ========  ========
Routed, extracted      3.251      4.239     4.780     3.376      4.364     4.906
Same, wires estimated  3.187      4.072     4.639     3.312      4.198     4.764
Tree stage             3.147      4.071     4.742     3.274      4.198     4.869
=====================  =========  ========  ========  =========  ========  ========

On the same placement the estimate reads the latest pin 0.14 ns early and the
median 0.17 ns early; the first pass's tree stage read its latest pin 0.85
ns early (record R17). scan_clk follows clk_core's tree from the test clock
mux on, 0.126 ns later at every pin: its port wire and the mux's second
input.

The latest clk_core pin (a command register of finger 5, 1,141 um from the
clock pin) passes 13 stages:

================================  ======  ==========  ====================================
Part of the path                  Stages  Cell (ns)   Note
================================  ======  ==========  ====================================
Port and test clock mux           1       0.380       mux2_8 beside the west pin
Trunk repeater                    1       0.328       clkbuf_16, 209 um on met3
Tree builder's levels             4       1.470       clkbuf_16, 360 to 513 um each
Doubled upper levels              4       1.621       clkinv_4 (0.399) and clkbuf_1 (0.569)
Route-stage late tap              1       0.550       clkbuf_16 behind the clkbuf_1's 0.66 ns edge
Leaf buffer                       1       0.322
Wires between stages                      0.110
Total                             13      4.780       kit's best over 1,141 um: 1.579
================================  ======  ==========  ====================================

The median pin (an engine register) passes a finger's dump_early tap and its
two pads before its own gate: the late-leaf step hangs gates on the groups'
early nets. Below each gate the tree builder spans the gate's registers,
and these spread far: each finger gate drives 396 registers over up to
1,441 x 1,314 um, the engine's gates 162 to 304 over 1,034 to 1,215 um, so
their clock pins arrive at 2.5 to 3.0 ns and their latest registers 1.1 to
1.8 ns later. The 1.28 ns over the limit lie in three places: the gates'
subtrees over the die (about 1.0 ns more than a subtree over one region of
250 um takes), the eight levels between the trunk and the leaves where the
distance takes two stages (about 0.9 ns with the weak cells, 0.35 ns of it in
the clkinv_4 and the clkbuf_1), and the late taps that route-stage repair
builds on such edges. The eight dump_early taps load upper nets: the stage's
log reads the mean of the other registers 0.031 ns later and the latest 0.037
ns later once they stand.

The east end of the band holds the latest sinks of a balanced tree: the
combiner and the searcher's input registers stand 2,390 um from the clock
pin, which the kit's best repeated wire covers in 1.84 ns. With the test
clock mux, a gate and a leaf (1.1 ns), and the three or four levels of
fan-out that 10,565 pins need from one root (about 1.0 to 1.2 ns at a
clkbuf_16's 0.3 ns), such a pin arrives at 3.9 ns or later. No tree on this
floorplan reaches 3.5 ns with the clock pins on an edge: the west edge at
the band's height is the point nearest to all sinks (the plaza's corners lie
865 um away, the band's east end 2,390 um), and a pin on the north or south
edge is 2,330 to 2,930 um from the farthest sink.

3  Tree trials
==============

The trials change only the tree stage; each is judged on the stage's clock
report (latest and earliest register outside the groups, at ss) and its hold
buffers. The tree builder's own figure is its log's latency of clk_core
before the flow's steps after it.

=====  ====================================================  ===========  =========  =======  =====  ======
Trial  Change                                                Builder      Latest     Early    Skew   Hold
=====  ====================================================  ===========  =========  =======  =====  ======
R17F   frozen layout                                         4.45-4.69    4.725      3.139    0.876  1.60 %
1      gates copied by region (250 um, 96 registers), 370    4.57-4.87    4.262      2.721    0.972  0.92 %
       copies; weak upper cells strengthened
2      1 and tree buffers at branches without wire taken     4.57-4.87    4.332      2.555    1.196  --
       out (379), tree cells kept from the repairs
3      builder's cluster diameter 150 um, buffer distance    4.76-5.60    --         --       --     --
       400 um, or both (three runs on trial 1's copies)
4      copies of 16 to 40 registers driving them directly    3.64-4.20    4.83-5.07  --       --     --
       (795 to 1,320 copies), builder on the ungated net
5      own levels: leaf buffers of 32 registers, levels of   --           5.489      3.905    1.584  --
       four at their loads' centres, repeaters every 500
       um, pads on the early branches (416; 5.225 unpadded)
6      1 and pads before early leaves and gates (spread      4.57-4.87    4.258      2.715    0.782  0.87 %
       0.5 ns, 90 pads)
=====  ====================================================  ===========  =========  =======  =====  ======

Trial 1 takes 0.46 ns off the latest register and 7 % of the builder's wire
(228,044 against 245,023 um), and halves the hold buffers. Taking out the
builder's branch buffers (trial 2) shortened some branches and left the
latest one, so the skew rose. The builder's options only deepened its tree.
Copies that drive their registers directly left the builder's tree above them
as deep, with clock edges of 1.34 ns at the gates that stay whole. The own
levels of trial 5 lost more than they saved: a level's cell at the centre of
a group that spans the band stands 700 um from half of its loads, so the
path to the band's west half runs east and back, and the padding brought
every branch to the latest. Trial 6 is trial 1 with the early leaves brought
up, and is the tree of the closed layout.

4  The closure layout (commit 09767d8)
======================================

``make rake8 THREADS=4`` from an empty build folder, then ``make
rake8-signoff SIGNOFF_ARGS=--record THREADS=7`` (sign-off at 7 jobs and the
project's checks), on 2026-12-22. The tree stage is trial 6's; the placement
has the rows east of the east pairs, the SRAM tie cells held beside their
pins (108 of 120 within 9 um; 12 left movable, up to 105 um), and the spare
clusters held on free sites (at most 7.25 um from their grid points); the
route stage reads the kit's hole areas of met3 to met5 and starts detailed
routing at the block's slack floor of -0.12 ns. Sign-off's last line::

    SIGNOFF FAIL noia_rake8 (not signed off): 25 passed; failed: antenna, drc, clocks; open: electrical, goals; not applicable: frozen, rebuilt, levels, record

antenna and drc failed only because nothing failed under their pending
rows any more (0 antenna nets, 0 DRC markers): both rows are taken out of
the pending list. The other items, from that run's report:

- slack 42 of 42 (setup +0.185 ns at ss, hold +0.092 ns at ff); grid, IR,
  LVS, routing, power's own checks, gatesim, equiv, rtl, coverage (98.40 /
  96.18), mutants and faults (18 of 18) pass.
- clocks: port skew of clk_core at ss 0.631 ns (at most 0.5), 5 of 322 port
  registers, the latest u_allocator.assign_tag[3] at 4.91 ns.
- electrical: 64 pins over 0.5 ns at ss, the worst the inputs of two
  route-stage taps (routed_late_tap_175/178, 1.118 ns).
- goals: power 108.19 mW (ceiling 90.6), clock network 31.50 mW, share
  0.291 (at most 0.18).

The stages' own reports of this layout (8_final_clocks.rpt, 8_final.rpt):
clk_core latest register 5.421 ns and skew 1.658 ns at ss (tree stage 4.418
/ 0.586); six of the eight dump_early groups on plan at ss, fingers 5
(-0.610 ns) and 6 (-1.163 ns) off it; SRAM capture at most 0.129 ns after
clk0 at ss (g_deskew[4]); hold buffers 2.26 % of the standard-cell area;
utilization 49.6 %, over the 48 +- 1 % of the specification.

The project's checks of the same make run: the spare listing PASS (largest
move 0.00 um) and the four-state runs XSTATE PASS, with their fault failing
as it must. The clock target check, the routed floorplan check, the view
read-back and the scan shift on the final netlist did not run: while
sign-off ran, the working tree held the bounded retap of section 5, and the
checks' make saw the changed settings, rebuilt the stages up to the route
stage in the same build folder and stopped there (global-route setup -0.787
ns), so their targets were not remade. The final DEF, netlist and GDS that
sign-off read were not overwritten (final DEF of 12:18 UTC).

5  What the route stage did to the trees
========================================

``make rake8-clock-budget`` on the routed layout: the latest pin
(g_deskew[1] rdata[24]) arrives at 5.421 ns extracted, 5.172 ns on the same
layout's estimate and 4.440 ns on the tree stage's layout. The difference
lies in the upper levels: clk_core_upper_3 drove 4 loads after the tree
stage and 70 after routing, since the route stage's late-leaf step fed 228
leaves from earlier nets of the tree (its log: "routed_late_tap: 228 clock
pins fed from earlier nets"). Each tap is kept when the pins that it moves
come earlier, but its load makes every other pin under the feeding net
later, so the step raised the latest register by about 1.0 ns, the port
skew and the clock power, and its taps' inputs carry the worst slews.

A bound on each feeding net (a tap undone when it makes its feeding net
more than 0.03 ns later at ss) was tried on this layout's tree stage in a
build folder of its own: 32 taps kept, 83 undone (78 of them by the bound),
and global-route setup slack -0.787 ns at ss, below the floor of -0.12 ns,
so detailed routing did not start. That change is not committed; the next
step is to judge the step's taps against the tree's latest register and the
setup paths together, or to leave the routed late-leaf step out for this
level and repair the setup paths that the tree stage leaves.

6  Releases 1.2 and 1.3.1 rebuilt at commit 09767d8
===================================================

Two fresh clones, one at commit 09767d8 and one at release 1.3.1's commit
da49898, each ran ``make final THREADS=4`` and ``make eco THREADS=4``. The
block's synthesized netlist, tree-stage, routed and final DEF, final netlist
and ss SPEF, and the ECO's 9_eco_fix.def, final DEF, final netlist and ss
SPEF are equal byte for byte between the two (sha256 prefixes: final DEF
b1edec29ef4a6d67, ECO final DEF 4a17b2ea1e9520df); the GDS files differ in
their stream dates. R15's checksum list did not survive, so the comparison
is between the two commits, not with R15's files.

7  Open
=======

- Clock targets (3.5 ns, skew 0.6 ns) missed after three tree attempts
  (section 3) and the routed figures above; the floorplan limit of review row
  D6 stands.
- Clock power and the power ceiling missed (31.50 mW, 108.19 mW).
- Utilization 49.6 % (48 +- 1 %); dump_early groups of fingers 5 and 6 off
  plan on the routed layout.
- The clock target, floorplan, view and final-netlist scan checks to be run
  on this layout.
- Port skew and the 64 slew pins, both from the route stage's taps.
- No --release run; release 2.0 is not made.
