# =============================================================================
# noia_rake8_settings.tcl    Layout settings of the derivative noia_rake8
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Routed standard-cell area, taps included, estimated for four fingers per
# bank (specification, section 12) until the derivative's RTL freeze
set frozen_routed_area     760000.0
