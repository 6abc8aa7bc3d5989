# =============================================================================
# noia_rake8_route.tcl    Route-stage settings of the derivative noia_rake8
# =============================================================================
# Read by the route stage after the level's settings; a change here reruns
# the route stage and the stages after it, not the tree stage.

# No late leaves fed from earlier nets on the global routes. On this level's
# tree the step fed 228 leaves from the upper nets (one net from 4 to 70
# loads), which made the routed tree about 1.0 ns later, the clk_core port
# skew 0.631 ns and the 64 slew pins at the taps' inputs (run record R18,
# section 5).
set route_late_taps        0

# Detailed routing starts down to -0.3 ns at ss. With the corrected RTL the
# worst global-route path is the register bridge's read path, request address
# to read_data through the register mux across the die (-0.238 ns after the
# stage's repairs), which the routed repair stage takes up on extracted wires.
set route_slack_floor -0.3
