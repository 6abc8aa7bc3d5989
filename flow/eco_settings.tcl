# =============================================================================
# eco_settings.tcl    Settings of the functional ECO's stages
# =============================================================================
# Read by the ECO's stages alone, so that a change here leaves the base
# layout as it is.

# Fill to which the placer spreads the change's cells among the base cells
set eco_place_density      0.65
# New registers that one clock leaf takes. The leaves' drivers cannot be
# sized, since the tree is frozen, and six new registers on one leaf of 14
# took its register clock slew at tt to 0.168 ns (limit 0.150).
set eco_leaf_new_registers 2
# Percent of the slew limit kept in hand by the change's repair on global
# routes; the repair on extracted wires after it mends what is left
set eco_route_slew_margin  10
# Slew at which the last repair stage judges its own extraction (ns). On
# the 822 pins of the change's nets (those of the change's cells and of its
# repairs) that sign-off read at 0.35 ns or more at ss on release 1.3's
# layout, this extraction read 0.956 to 1.150 times sign-off's slew (make
# eco-correlation, run record R15), so the 0.5 ns limit is held here at
# 0.5 x 0.956.
set eco_fix_slew_aim       0.478
