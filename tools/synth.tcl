# =============================================================================
# synth.tcl    Synthesis of the block for the back end
# =============================================================================

set_thread_count $env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The slow standard-cell view comes first, since it sets the units. The SRAM
# view has a typical corner only.
read_liberty $env(LIB_SLOW)
read_liberty $env(SRAM_LIB)
read_lef $env(TECH_LEF)
set_dont_use $env(DONT_USE_CELLS)

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------
# Registers are kept by name, so that the RTL check pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
read_rtl -top $env(DESIGN_TOP) -parameter FINGERS_PER_BANK=$env(FINGERS_PER_BANK) {*}$env(RTL_FILES)
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SYNTH_SDC)

# Clock gates that may stay open would otherwise be swept as constants.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ $env(CLOCK_GATE_CELL)"]

# The inner stages guide equivalence checking of this netlist.
synthesize -stages $env(SYNTH_STAGES)

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
report_results
report_cell_usage
report_design_area
report_checks -path_count 10

write_netlist $env(SYNTH_NETLIST)
