# =============================================================================
# eco_settings.tcl    Settings of the functional ECO's stages
# =============================================================================
# Read by the ECO's stages alone, so that a change here leaves the base
# layout as it is.

# Fill to which the placer spreads the change's cells among the base cells
set eco_place_density      0.65
# Percent of the slew limit kept in hand by the change's repair on global
# routes; the repair on extracted wires after it mends what is left
set eco_route_slew_margin  10
