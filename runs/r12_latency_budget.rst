.. ============================================================================
.. r12_latency_budget.rst : clk_core latency budget of release 1.1, and trials
.. ============================================================================

##############################################################
R12  Latency budget of clk_core and the structure trials
##############################################################

1  Runs
=======

The budget reads the routed release 1.1 layout (commit 29784f0, record R11)
at ss_100C_1v60. ``make clock-budget`` runs flow/checks/clock_budget.tcl in
the layout tool three times: on the layout's extraction, on the same layout
with its routes taken off and wires estimated as the tree stage estimates
them, and on the tree stage's own layout (6_cts). Each session writes the
clock path of the latest and the median clk_core pin stage by stage, and the
estimated sessions trace the pins that the extraction finds latest and
median. flow/checks/clock_budget.py joins them with the routed wire of each
net, by layer, from the DEF, and with the slow Liberty's clkbuf_16 tables.
Latency is the rising arrival midway between early and late, as the clock
target check counts it; the check gave 3.557 ns on the same layout in the
open timer, the budget 3.559 ns in the layout tool. Given an empty session
the script exits 2.

The trials of section 7 ran the flow from the tree stage, or from the
floorplan, in build folders of their own at 4 threads, and were judged at
the tree stage, at global route and routed (clock target check on the
extraction).

2  Latest and median paths
==========================

The latest routed pin is g_deskew[1]'s read_return register at the east end
of channel N, 2,395 um (Manhattan) from the clk_core pin. Its path, with the
estimate on the same placement beside the extraction, is below (times in
ns, loads in pF).

==  ==========================  =========  ======  ======  ========  ================  =====  =====  =======
#   Driver                      Cell       Load    Est.    Wire um   Layers (%)        Cell   Est.   Arrival
==  ==========================  =========  ======  ======  ========  ================  =====  =====  =======
1   clk_core port               --         --      --      19        met2 71           --     --     0.055
2   test clock mux              mux2_8     0.078   0.070   389       met4 99, NDR      0.426  0.410  0.484
3   clk_core_trunk_1            clkbuf_16  0.111   0.098   415       met4 93, NDR      0.401  0.378  0.890
4   clk_core_upper_1            clkbuf_16  0.096   0.086   353       met4 91           0.365  0.346  1.262
5   clk_core_upper_5            clkbuf_8   0.073   0.069   218       met3 77           0.385  0.371  1.649
6   clk_core_upper_10           clkbuf_16  0.119   0.124   539       met3 52, met4 47  0.398  0.399  2.052
7   clk_core_upper_17           clkbuf_8   0.053   0.055   210       met3 49, met4 51  0.363  0.369  2.417
8   clkbuf_5_2__f (builder)     clkbuf_16  0.237   0.201   1,202     met3 79           0.491  0.459  2.939
9   routed_late_tap_1           clkbuf_16  0.023   0.020   107       met3 98           0.358  0.332  3.298
10  clkbuf_leaf_108 (builder)   clkbuf_1   0.011   0.008   37        met1 95           0.261  0.211  3.559
==  ==========================  =========  ======  ======  ========  ================  =====  =====  =======

The report of ``make clock-budget`` gives both paths with the wire delay
and the edge at each stage; its columns pair the extraction with the same
layout on estimated wires, and the last gives the tree-stage layout's
arrival where the cell was already there::

      sink g_deskew[1].u_deskew_ram.read_return$_DFF_PP0_/CLK
       # driver                             cell         fo   load    est wire um layers                     cell    est   wire    est   slew    est arrival    est   tree
       1 port                               clk_core      1      -      -      19 1:29 2:71                 0.000  0.000  0.055  0.055  0.080  0.080   0.055  0.055  0.055
       2 u_clock_reset.u_core_clock_mux.u_c mux2_8        2 0.0783 0.0700     389 4:99 clock_trunk          0.426  0.410  0.004  0.003  0.234  0.214   0.484  0.468  0.472
       3 clk_core_trunk_1                   clkbuf_16     7 0.1114 0.0978     415 4:93 clock_trunk          0.401  0.378  0.005  0.005  0.193  0.174   0.890  0.850  0.856
       4 clk_core_upper_1                   clkbuf_16     5 0.0958 0.0862     353 3:8 4:91                  0.365  0.346  0.006  0.006  0.171  0.158   1.262  1.202      -
       5 clk_core_upper_5                   clkbuf_8      3 0.0733 0.0693     218 3:77 4:22                 0.385  0.371  0.002  0.002  0.211  0.201   1.649  1.576      -
       6 clk_core_upper_10                  clkbuf_16     4 0.1185 0.1242     539 3:52 4:47                 0.398  0.399  0.005  0.005  0.203  0.211   2.052  1.980      -
       7 clk_core_upper_17                  clkbuf_8      2 0.0533 0.0545     210 3:49 4:51                 0.363  0.369  0.002  0.002  0.162  0.165   2.417  2.351      -
       8 clkbuf_5_2__f__00386_              clkbuf_16     7 0.2370 0.2010    1202 3:79 4:20                 0.491  0.459  0.031  0.026  0.375  0.321   2.939  2.836      -
       9 routed_late_tap_1                  clkbuf_16     1 0.0233 0.0199     107 3:98                      0.358  0.332  0.001  0.001  0.074  0.069   3.298  3.168      -
      10 clkbuf_leaf_108__00386_            clkbuf_1      1 0.0111 0.0075      37 1:95                      0.261  0.211  0.001  0.001  0.221  0.156   3.559  3.380  3.381

      sink g_finger[4].u_finger.u_nco.sine[7]$_DFF_P_/CLK
       # driver                             cell         fo   load    est wire um layers                     cell    est   wire    est   slew    est arrival    est   tree
       1 port                               clk_core      1      -      -      19 1:29 2:71                 0.000  0.000  0.055  0.055  0.080  0.080   0.055  0.055  0.055
       2 u_clock_reset.u_core_clock_mux.u_c mux2_8        2 0.0783 0.0700     389 4:99 clock_trunk          0.426  0.410  0.004  0.003  0.234  0.214   0.484  0.468  0.472
       3 dump_early_pad_5_0                 clkbuf_4      1 0.0081 0.0084       0 1:100                     0.310  0.302  0.000  0.000  0.071  0.072   0.794  0.770  0.776
       4 dump_early_pad_5_1                 clkbuf_16     2 0.0152 0.0157      16 1:34 2:66                 0.215  0.216  0.000  0.000  0.061  0.062   1.010  0.987  0.993
       5 dump_early_tap_5                   clkbuf_8      3 0.0879 0.0906     326 1:7 2:19 3:74             0.358  0.366  0.004  0.002  0.248  0.254   1.372  1.355  1.359
       6 late_tap_3                         clkbuf_16     1 0.0505 0.0490     240 3:32 4:68                 0.342  0.343  0.003  0.002  0.108  0.106   1.716  1.700  1.701
       7 g_finger[4].u_finger.u_finger_gate sdlclkp_4     1 0.0112 0.0113      15 1:50 2:50                 0.330  0.329  0.001  0.000  0.096  0.096   2.046  2.030  2.030
       8 clkbuf_0__00391_                   clkbuf_16     5 0.1877 0.1890     891 3:8 4:92                  0.419  0.420  0.010  0.010  0.299  0.301   2.475  2.460  2.459
       9 clkbuf_2_0__f__00391_              clkbuf_16     9 0.1531 0.1462     471 3:68 4:32                 0.472  0.465  0.005  0.007  0.253  0.243   2.952  2.932  2.931
      10 clkbuf_leaf_5__00391_              clkbuf_16    21 0.0704 0.0757     209 2:34 3:34 4:30            0.365  0.366  0.001  0.001  0.136  0.143   3.318  3.299  3.299

The median pin, a finger 4 NCO register, passes the mux (0.426), two
dump_early pads and the finger 4 group tap (0.310, 0.215, 0.358), a tree-stage
late tap (0.342), the finger clock gate (0.330) and three levels of the
gate's subtree (0.419, 0.472, 0.365): 3.318 ns, of which 0.025 ns is wire.

3  Where the 3.559 ns goes
==========================

Every stage is a cell of 0.26 to 0.49 ns. The wires between stages add
0.112 ns in all, and the largest, 0.031 ns, is the 1.2 mm net of stage 8.

=============================  ======  ==========
Part                           Stages  Delay (ns)
=============================  ======  ==========
Port to the mux                --      0.055
Test clock mux                 1       0.426
Trunk repeater to the root     1       0.401
Upper levels (doubled copies)  4       1.511
Builder level to the east      1       0.491
Route-stage late tap           1       0.358
Leaf buffer                    1       0.261
Wires between cells            --      0.057
Total                          10      3.559
=============================  ======  ==========

The path climbs 1,100 um north from the pin to the tree's root and its upper
levels in the middle of the plaza, and only then turns east for 1,340 um.
Four upper levels and the trunk repeater take 1.9 ns before the path leaves
the plaza. The tree builder balances every register to its deepest branch,
so the latency is set by the number of cells on the deepest branches, not
by the wire: a clkbuf_16 takes 0.18 to 0.26 ns at no load at ss (input edge
0.03 to 0.22 ns) and 1.09 ns more per pF.

4  Registers below each clock gate
==================================

The deepest branches pass the finger clock gates, whose 396 registers spread
over the plaza's full height. The gates with the widest spans are listed
below (um; the gate's offset is from the centre of its registers' box).

=============================  =========  =====  ======  ======  ==========  ========
Gate                           Registers  Width  Height  Offset  Gate clock  Latest
=============================  =========  =====  ======  ======  ==========  ========
g_finger[5] finger clock       396        523    1,368   288     1.295       3.217
g_finger[4] finger clock       396        486    1,390   192     1.716       3.351
u_symbol_engine front          304        413    1,121   201     1.683       3.286
g_finger[2] finger dump        176        620    838     140     1.767       3.418
g_finger[3] finger clock       396        597    851     256     1.614       3.441
g_finger[3] finger dump        176        603    827     269     1.923       3.371
u_symbol_engine bank           162        400    1,009   225     1.933       3.417
u_register_file config         114        233    1,129   226     1.957       3.347
=============================  =========  =====  ======  ======  ==========  ========

A finger gate's subtree takes 1.2 to 1.9 ns below the gate. Placement puts
each gate beside its enable logic, up to 290 um from the centre of its
registers, so the subtree is built from one side of a span of 1.4 mm.

5  The kit's best over the distance
===================================

On the long nets of the latest path the extraction gives 0.164 fF per routed
micron. A clkbuf_16 driving its own copy over such a wire goes furthest per
nanosecond at stages of 775 um, 0.432 ns each with a 0.229 ns edge (the
edge aim at ss). Over the 2,395 um to the latest pin that is 1.33 ns, and
2.02 ns with the test clock mux and one leaf buffer, against the 3.559 ns of
the tree. The difference is the balancing of the plaza's deep branches, not
the way east.

6  The tree stage's estimate against the extraction
===================================================

The table compares the estimate with the extraction on the release layout.

===============================================  =========  ==========  ==========
Pin                                              Extracted  Same layout  Tree stage
                                                            estimated   (6_cts)
===============================================  =========  ==========  ==========
Latest routed pin (g_deskew[1] read_return)      3.559      3.380       3.381
Median routed pin (g_finger[4] NCO sine[7])      3.318      3.299       3.299
Latest pin by each timing                        3.559      3.430       3.464
Median of all pins                               3.318      3.276       3.276
===============================================  =========  ==========  ==========

The estimate reads the median within 0.04 ns and the latest routed pin 0.18
ns early. The estimate reads a net's routes where it has them, which made
the routed layout's estimate 0.38 ns early on that pin (3.176 ns); the
budget takes the routes off first, and then the routed and the tree-stage
layouts read alike. The stages that read low are the long upper nets in
crowded parts of the plaza (stage 8, 15 % low; clk_core_upper_3, 29 %;
upper_14, 37 %), the two trunk nets with the double-width rule (10 to 14 %)
and the clkbuf_1 leaves, whose short nets carry most of their capacitance
in pin access (48 %).

A model for the tree stage was fitted to this extraction: per-layer
capacitance and resistance of met3 and met4 for the nets that reach no
register (the estimate prices them by those two layers), from their
extracted capacitance over their estimated length (detour 1.13), and one
value for leaf and signal nets. It read the release 1.1 layout within 0.04
ns (latest pin 3.595, median 3.327), but two other routed layouts 0.10 to
0.18 ns late (release 1.0: 3.570 against 3.473 extracted), where the
estimate read them within 0.03. The per-net scatter of the fitted values
(about 10 %) is larger than the estimate's (7.8 %), because the estimate
counts how crowded each net's surroundings are and one value per layer
cannot. The model was therefore not adopted: the tree stage keeps the
estimate, and the route stage judges the late leaves again on global
routes, with each new net routed before it is timed (section 7).

On the kept structure's layout (release 1.2, record R13) the estimate reads
the latest routed pin 0.17 ns early (3.213 against 3.385 ns) and the median
0.07 ns early. The test clock mux's net, which carries the trunk's rule of
double width, reads 22% light, and the long upper nets 5 to 20%. Holding
the upper nets to the layers that the estimate prices (met4 and met5, or
met3 and met4) and a double-spacing rule, which would have made them lone
wires as the estimate reads them, were judged in section 7 and cost more
load or overflow than they gained. The aim of 0.05 ns is not reached, and
the item stands in signoff/pending (clock_estimate).

7  Structure trials
===================

Each candidate came from the budget. The table gives clk_core's registers
outside the groups at ss as the tree stage prints them once the late leaves
are tapped, the first global route's overflow, and the routed clock target
check at ss (clk_core, scan_clk in shift, skew outside the groups). Placement
A is release 1.1's; B is a new placement with the clock pins on the west edge
at the core's mid-height; C is B's floorplan with channel S at 128.6 um
(section 8).

=========  ===============================================  ==================  =======  ===============  =====
Placement  Change at the tree stage                         Tree stage (ns)     GR (tr)  Routed (ns)      Skew
=========  ===============================================  ==================  =======  ===============  =====
A          release 1.1 (record R11)                         2.952 to 3.450      763      3.557 / 3.639    0.533
A          clock pins moved to the west edge (mux beside)   2.654 to 3.280      609      3.511 / 4.642    0.670
B          as release 1.1                                   3.140 to 3.635      707      3.706 / 3.766    0.485
B          gates at their registers' centre (1)             2.871 to 3.428      696      3.739 / 3.800    0.524
B          same, upper nets on met4 and met5                2.871 to 3.428      566      3.958 / 3.998    0.732
B          same, with a double-spacing rule                 2.871 to 3.428      1,102    4.856 / 4.900    0.862
B          mux at the registers' centre for the builder     3.377 to 4.235      1,022    --               --
B          gates centred, SRAM clocks move with taps        2.871 to 3.428      585      3.525 / 3.586    0.581
A          same code on release 1.1's placement             3.441 to 3.936      617      4.023 / 4.107    0.524
B          copies also below the gates                      2.843 to 3.311      620      3.467 / 3.529    0.570
B          up to three copies a cell                        2.731 to 3.502      639      3.450 / 3.544    0.663
B          clock nets on met3 and met4 only                 2.734 to 3.563      843      3.578 / 3.615    0.838
C          gates centred                                    3.093 to 3.550      437      3.553 / 3.697    0.409
C          without centring                                 3.176 to 3.487      293      3.642 / 3.804    0.401
C          clock inverters beside buffers (kept)            2.740 to 3.183      512      3.384 / 3.432    0.555
C          same, copies below the gates                     2.597 to 3.192      282      3.316 / 3.376    0.647
=========  ===============================================  ==================  =======  ===============  =====

(1) The first routed trials of this row lost 2.5 ns on one SRAM clock: the
route stage took out a late-leaf tap but left the leaf on the earlier net,
a 1.2 mm wire behind a clkbuf_1, and the SRAM clock beside a capture gate
stayed behind when the gate was tapped. Both are mended (the pins go back to
their net; the SRAM clock moves with its gate), and the route stage now
routes each new tap net before it times it, where the global-route
estimate had counted no wire on it.

- Clock pins on the west edge. The path climbed 1,100 um from the south
  edge to the root through the mux and one repeater (0.83 ns). Level with
  the root, the mux drives it directly: 0.17 ns earlier at the tree stage on
  the same placement. scan_clk's other muxes now take it from a buffer
  beside the pin, so that the port drives the core mux alone.
- Upper nets on met4 and met5, a double-spacing rule. The extraction gives
  met5 0.240 fF per routed um against 0.192 on met3 and 0.180 on met4 (its
  least width is 1.6 um), so the rule put more load on the long horizontal
  nets; the spacing rule lowered the tree's mean on global routes by 0.02
  ns and added 400 tracks of overflow. Wire delay is at most 0.03 ns a
  stage, so halving the resistance with double width buys nothing. Not
  kept, nor the clock layers held to met3 and met4.
- Gates at the centre of their registers. On placement B the tree's mean
  fell from 3.47 to 3.21 ns at the tree stage; on placement A the builder
  made a deeper tree (3.60), and on C it gave 0.09 ns routed. Kept, as the
  placement fact of section 4 asks, with the builder's variance noted.
- Copies below the gates. 0.06 ns routed for 1.0 mW of clock power (13.11
  mW against 12.10, over the 12.5 mW goal), because the finger clock runs
  95% of the cycles; with inverters (placement C) they broke the skew limit
  and two groups. Not kept; nor three copies a cell, which broke skew and
  two groups.
- Clock inverters. A clock buffer is two inverting stages; the builder with
  clkinv cells beside clkbuf cells built the same placement's tree 0.37 ns
  earlier at the tree stage, and routed it at 3.384 ns (scan_clk 3.432) with
  every other clock target met. Cells added by the flow stay buffers, and
  taps take only nets on which the clock rises. The final netlist, with the
  tree's inverters, proves equal to the RTL.

The sign-off power, clocks, slack and electrical checks on the kept trial:
clock network 11.77 mW, power 68.96 mW, setup +0.532 ns, hold +0.102 ns, all
passed. The release run of record R13 rebuilt this trial byte-identically
from a fresh clone.

8  Channel S and the first global route
=======================================

``make channel-tracks`` (flow/checks/channel_tracks.py) counts, on a routed
layout, the nets that cross three vertical cuts through each channel and
the horizontal tracks that the channel offers there: met1, met3 and met5
tracks less those under the rails and the met5 straps, at the global
router's held-back capacity. Without the SRAMs, or without routes, it exits
1.

On release 1.1's layout the west mouth of channel S carried 275 nets (271
routed wires) over 107.9 um, 2.70 adjusted tracks a micron, and the router
gave its 178 full edges there 2.18 tracks a micron, 81% of the track count,
because the cells' pins take part of met1. The script sizes a channel for
its wires at that share: 124 um on release 1.1's layout and 128.5 um on
release 1.2's (280 wires), 128.6 um on the 6.9 um row grid either way,
which leaves channel N 73.4 um, 64% filled at its mouth. The router's own
capacity alone is listed only for edges over it, which on release 1.2's
layout are eight of channel S's, so it is shown beside the track count and
not used for the height. The first global route on the same flow fell from 696 to 408
tracks over with this split, and on the kept trial it was 512; channel S's
horizontal overflow is gone and what remains is vertical, on met2 in the
plaza beside the middle row's west edge (x 450 to 650 um, the combiner's
column) and in the north-west plaza. The outline does not change, so the
split gives no vertical tracks in the plaza.
