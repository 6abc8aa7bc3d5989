# =============================================================================
# eco.tcl    Repairs on the routed layout
# =============================================================================

source flow/settings.tcl
set stage_input 7_route.odb
set clock_tree_built 1
source flow/read_corners.tcl
source flow/clock_procs.tcl
source flow/clock_report.tcl

set_placement_padding -masters $tie_master -left 1 -right 1
repair_without_noise_cures

# Cells placed by hand keep their size and place.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    set_dont_touch [$inst getName]
  }
}

# -----------------------------------------------------------------------------
# Repairs
# -----------------------------------------------------------------------------
# Routed wires load some drivers more than the estimates did, so a few data
# pins exceed the 0.5 ns slew limit at the slow corner once extracted. The
# repair aims below the limit, because sign-off's extraction read two pins
# at 0.526 ns that this one put under 0.5 ns.
remove_fillers
foreach mode $modes {
  set_mode $mode
  set_max_transition $eco_slew_aim [current_design]
}
set_mode func
repair_on_extraction $::env(RC_RULES_SLOW) $eco_rounds
read_constraints
filler_placement $fill_masters
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set drc_report $report_dir/7_eco_drc.rpt
set faults [routed_faults $drc_report]
tee -variable antenna_text [list check_antennas -report_file $report_dir/7_eco_antennas.rpt]
set antenna_nets 0
regexp {Found (\d+) net violations} $antenna_text -> antenna_nets

write_db  $build_dir/7_eco.odb
write_def $build_dir/7_eco.def

foreach {corner rules} [list $slow_corner $::env(RC_RULES_SLOW) $fast_corner $::env(RC_RULES_FAST)] {
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/7_eco.$corner.spef
}
read_corner_parasitics $build_dir/7_eco

write_clock_report $report_dir/7_eco_clocks.rpt
write_stage_report $report_dir/7_eco.rpt 7_eco [dict merge [list antenna_nets $antenna_nets] $faults]
