# =============================================================================
# noia_rake8_repair.tcl    Routed repair settings of noia_rake8
# =============================================================================

# Register clock pins at most the tree builder's sink slew at ss. A region
# copy's leaf net of finger 7, routed round to a register 180 um away, gave
# its six registers 0.27 ns at ss and 0.159 ns at tt (limit 0.150 ns).
set repair_sink_slew       $cts_sink_slew

# Nets over the slew aim on the written extraction after the repair: the
# scan enable's nets to the 316 region copies of the clock gates, which the
# repair passes over, routed round to 0.80 ns at ss (three of them 2.5 to
# 3.6 times their box). A driver that finds no room to grow takes a buffer
# in a later pass, so the passes allow for two rounds of that.
set repair_slew_passes     6
