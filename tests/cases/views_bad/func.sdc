# =============================================================================
# func.sdc    Functional mode constraints of noia_rake
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 12.500 [get_ports clk_core]
create_clock -name clk_adc  -period 30.517 [get_ports clk_adc]
create_clock -name hclk     -period 20.000 [get_ports hclk]

