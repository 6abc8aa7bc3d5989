# =============================================================================
# finish.tcl    Final database, netlist, parasitics and abstract
# =============================================================================

source flow/settings.tcl
set stage_input $::env(FINAL_INPUT)
set clock_tree_built 1
set with_typical_corner 1
source flow/read_corners.tcl
source flow/clock_procs.tcl
source flow/clock_report.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# -----------------------------------------------------------------------------
# Layout and netlist
# -----------------------------------------------------------------------------
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
write_abstract_lef $handoff_dir/$::env(DESIGN).lef

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
foreach {corner rules} [list $slow_corner $::env(RC_RULES_SLOW) $typical_corner $::env(RC_RULES_TYPICAL) \
                             $fast_corner $::env(RC_RULES_FAST)] {
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/final.$corner.spef
}
read_corner_parasitics $build_dir/final

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
tee -variable antenna_text [list check_antennas -report_file $report_dir/8_final_antennas.rpt]
set antenna_nets 0
regexp {Found (\d+) net violations} $antenna_text -> antenna_nets

write_clock_report $report_dir/8_final_clocks.rpt
write_stage_report $report_dir/8_final.rpt 8_final [list antenna_nets $antenna_nets]
