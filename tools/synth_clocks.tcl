# =============================================================================
# synth_clocks.tcl    Clocks that the synthesis constraints create
# =============================================================================

read_liberty $env(LIB_SLOW)
read_liberty $env(SRAM_LIB)
read_verilog $env(SYNTH_NETLIST)
link_design $env(DESIGN_TOP)
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SYNTH_SDC)

# The count closes the list, so that a cut listing is told from an empty one.
set clocks [all_clocks]
foreach clock $clocks {
  puts [format "clock %s %.3f" [get_full_name $clock] [get_property $clock period]]
}
puts "clocks [llength $clocks]"
