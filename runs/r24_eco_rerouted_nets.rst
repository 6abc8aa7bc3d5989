.. ============================================================================
.. r24_eco_rerouted_nets.rst : ECO route stage trials on the rerouted nets
.. ============================================================================

######################################################################
R24  ECO route stage trials: where the rerouted nets come from
######################################################################

Release 1.3.3's ECO reroutes 4,139 nets at sign-off, against the ECO's own
goal of 3,600 (record R23). Five trials of the route stage looked for the
step that reroutes the base nets whose pins the change leaves as they are.
Each started from release 1.3.3's placement stage database (commit a3b75e9
and its build folder, 4 threads) and ran the route stage alone.
``make eco-rerouted`` (``flow/checks/eco_rerouted.py``) counts the changed
nets of a layout against release 1.2's final DEF, by cause; on release
1.3.3's final layout it gives 4,164 in all.

1  Where the nets change
========================

The stage was first run as it stands, with DEFs written after each step.
It reproduced release 1.3.3's route stage byte for byte. The base nets with
unchanged pins keep their wires through both incremental global routes (0
and 4 changed) and change in the detailed route (1,026), although the first
incremental global route reported an overflow of 1,993 tracks and rerouted
the nets around it. Of the 1,153 such nets in release 1.3.3's final layout,
929 have a wire point within 5 um of a new cell. The detailed router moves
the wires of base nets out of the way of the new cells' pins and of the
change's routes, in the whitespace where the placement stage put them.

The 142 base cells that sign-off counts as moved were moved by the route
stage's first repair, although every base cell was held there: 46 by the
slew repair and 112 after the setup repair, which moves cells along late
paths. Locking the base cells' places during that repair moved none.

2  Trials
=========

The table below gives the changed nets after the route stage (before the
fix stage), by the project's count.

=====================================  ========  ========  ==========  =========  =========  =========
Trial                                  New and   Other     Moved       Rerouted,  Repair     Setup
                                       removed   pins      cells'      pins same  cells      (ns, ss)
=====================================  ========  ========  ==========  =========  =========  =========
Stage as it stands (release 1.3.3)     2,121     603       255         1,038      1,022      +0.186
Global-route adjustments 0 in the      2,098     605       247         998        999        -0.059
ECO's sessions
Global routes of the ECO's sessions    2,143     605       259         1,082      1,096      +0.303
without capacity limits
Base cells locked in the repairs,      2,131     603       0           1,310      1,074      +0.273
base nets held in the detailed route
As before, base nets routed first      2,134     610       0           1,305      1,077      +0.289
and giving way last
=====================================  ========  ========  ==========  =========  =========  =========

* Adjustments of 0 cut the incremental route's overflow from 1,993 to 446
  tracks, and the rerouted base nets by 40; setup at the route stage failed.
* Global routes without capacity limits started the detailed route with
  7,207 violations instead of 4,281 and rerouted more.
* With the base cells locked, no base cell moved, but the nets of the cells
  that had moved were rerouted around the new cells all the same, and the
  repair added 52 cells more, which would take the ECO past its goal of
  1,900 added cells. Holding the base nets, or having them routed first, did
  not keep the detailed router off them.
* A sixth trial limited the setup repair to steps that change a few cells
  at a time. It left the merged-path test (monitor_merged) at -1.323 ns on
  placed wires, and the repair on global routes then resized 611 cells and
  added 503 buffers and still ended at -0.758 ns. It was stopped there.

3  Conclusion
=============

No setting of the route stage brings the rerouted nets under 3,600: they
follow from the number of new cells placed among the base cells and their
wires, about 2,000 with the repair cells, each moving the wires of 0.6 base
nets on average. The route stage's setup repair on placed wires, which one
failing end (the merged-path test, -1.17 ns) sets off, rebuilds 96 cones
of logic and adds 612 buffers while removing 214; fewer repair cells would
mean a faster merged-path test in the RTL or in the change. The pending row
stays, with these trials. The flow is unchanged.
