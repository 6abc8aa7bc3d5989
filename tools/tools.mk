# =============================================================================
# tools.mk    Tool commands and their fixed options
# =============================================================================

# Synthesis runs its own Tcl script with the settings in the environment.
SYNTHESIS     = gatesyn tools/synth.tcl

# Place and route takes OpenROAD's command line and Tcl.
LAYOUT        = laypnr -no_init -no_splash -exit -threads $(THREADS)

# Simulation and equivalence checking
SIMULATOR     = poppy
EQUIVALENCE   = eqcheck
