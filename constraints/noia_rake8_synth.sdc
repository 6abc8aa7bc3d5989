# =============================================================================
# noia_rake8_synth.sdc    Synthesis constraints of the derivative noia_rake8
# =============================================================================

source constraints/func.sdc

# -----------------------------------------------------------------------------
# Room for the layout
# -----------------------------------------------------------------------------
# Synthesis keeps no margin of its own and met the clock by 0.17 ns on its
# wire estimate, with the fingers' accumulators as ripple adders. Eight
# fingers spread over a larger core, so placed paths inside a finger missed
# by up to 3.9 ns. A late derate 10 points above the layout's leaves the
# adders room for those wires. It applies to synthesis alone.
set_timing_derate -late 1.15
