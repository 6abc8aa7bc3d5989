.. ============================================================================
.. r25_dead_registers.rst : release 1.3.4, the dead write pointer registers
.. ============================================================================

######################################################################
R25  Release 1.3.4: the ECO removes the registers that the RTL dropped
######################################################################

Release 1.3.3's ECO left the four binary write pointer registers of the
sample FIFO in the layout, with their increment logic and scan links,
because the change generator removed no register; the corrected RTL decodes
the pointer from the Gray code. The project's equivalence check of the
final netlist pairs registers one to one and ended undecided on them
(record R23, section 4).

1  Change
=========

The change generator now removes a base register that the reference
netlist lacks when, after the change, its output feeds only its own logic
and the scan path (scan inputs, lockup latches, and scan link buffers). The
scan path is joined across it: the next scan input or lockup latch takes
the removed register's scan source, through any run of removed registers.
The usual pass then removes the logic left without loads. A removed
register whose output still feeds anything else stops the generator. The
placement step drops removed registers from the chains before it stitches
the new ones, and reconnects a held cell (the lockup latch of chain 7) and
holds it again.

=====================================  ===================  ===================
Change                                 Release 1.3.3        Release 1.3.4
=====================================  ===================  ===================
Cells added (new registers)            965 (35)             965 (35)
Cells removed                          242                  258
Pins reconnected                       307                  310
Chains after stitching (registers)     1,083 to 1,084       1,083 to 1,084
=====================================  ===================  ===================

2  Layout and sign-off
======================

``make eco THREADS=4`` from release 1.2's rebuilt layout (commit cf80459):
the repair on placed wires added 1,048 cells, that on global routes 59 and
that on extracted wires 3; the last repair stage added 5 buffers, sized 1
cell and routed 2 detours again, with setup at +0.137 ns after its passes.
A fresh clone of cf80459, built from an empty folder, gave the same final
DEF (9a6ae2b691fc29d8).

``make eco-signoff SIGNOFF_ARGS=--record THREADS=8`` in the main checkout
at commit cf80459::

    SIGNOFF OPEN noia_rake_eco (not signed off): 31 passed; open: goals; not applicable: levels, record

=====================================  ===================  ===================
Figure                                 Release 1.3.3        Release 1.3.4
=====================================  ===================  ===================
Setup slack, worst scene               +0.277 ns            +0.391 ns
Hold slack, worst scene                +0.103 ns            +0.100 ns
Power on the workload at tt            70.12 mW             70.10 mW
clk_core / scan_clk latest at ss       3.399 / 3.447 ns     3.389 / 3.437 ns
Skew outside groups, clk_core          0.570 ns             0.560 ns
Cells added (goal 1,900)               1,889                1,930 (open)
Cells removed (goal: the change's)     242                  258
Cells moved                            142                  140
Nets rerouted (goal 3,600)             4,139 (open)         4,037 (open)
Routed utilization                     49.6 %               49.5 %
Final netlist equivalence check        undecided            EQUIVALENT
=====================================  ===================  ===================

The project's checks pass but for the routed utilization (clock targets and
routed floorplan check): views 13 of 13, XSTATE PASS three times, SCAN PASS
(8 chains of 1,083 to 1,084 registers; the cut chain fails as it must), the
committed change equals the generated one, and the equivalence check of the
final netlist is EQUIVALENT. The goal on added cells is about twice the
change and was set at twice release 1.3.2's 950; the placement that the
removed cells left gave the route stage's setup repair on placed wires 68
cells more than release 1.3.3's, so it is a new pending row. By the
project's count (``make eco-rerouted``) the layout changes 4,053 nets: 1,936
new, 258 removed, 602 with other pins, 271 of moved cells and 986 base nets
with unchanged pins, 873 of them within 5 um of a new cell.

No ``--release`` run was made.
