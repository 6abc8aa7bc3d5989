# =============================================================================
# route.tcl    Global route, antennas and detailed route
# =============================================================================

source flow/settings.tcl
source flow/clock_settings.tcl
set stage_input 6_cts.odb
set clock_tree_built 1
source flow/read_corners.tcl
source flow/clock_procs.tcl
source flow/clock_report.tcl

# Late leaves fed from earlier nets on the global routes (below); a level's
# settings of this stage may change that
set route_late_taps 1
set route_late_margin $late_margin
if {[info exists ::env(ROUTE_SETTINGS)] && $::env(ROUTE_SETTINGS) ne ""} {
  source $::env(ROUTE_SETTINGS)
}

set_placement_padding -masters $tie_master -left 1 -right 1
repair_without_noise_cures

# Overflow left by a global route over the adjusted capacity, and the gcell
# edges short of real tracks, from the router's own summary
proc route_overflow {text} {
  set overflow 0
  foreach {line count} [regexp -all -inline {exceed the adjusted capacity by (\d+) tracks} $text] {
    set overflow $count
  }
  return $overflow
}

proc route_short_edges {text} {
  set short 0
  foreach {line count} [regexp -all -inline {(\d+) edges short of tracks} $text] {
    set short $count
  }
  if {[regexp {exceed the adjusted capacity by \d+ tracks; all have free tracks} $text]} {
    set short 0
  }
  return $short
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $report_dir/7_route_congestion.rpt
tee -variable route_text [list global_route -allow_congestion -verbose -congestion_report_file $congestion_report]
set overflow [route_overflow $route_text]
puts "global route: overflow $overflow tracks"
# The incremental routes below write their overflow into the same report, so
# the first route's is kept beside it.
file copy -force $congestion_report $report_dir/7_route_congestion_first.rpt

# -----------------------------------------------------------------------------
# Timing on global routes
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
write_stage_report $report_dir/7_route_global.rpt "7_route, global routes" [list overflow $overflow]

# Repairs move cells, and the incremental session routes their nets again.
# Both modes hold test_mode and scan_en constant, so slew repair would pass
# over their nets, where timing repair had left a clkbuf_1 on a long wire to
# the scan outputs (2.6 ns of slew). The slew repair runs with them free.
global_route -start_incremental

# The tree stage sees the far leaves of clk_core, on placement estimates,
# earlier than they route. On the global routes the late ones are fed from
# earlier nets again, ahead of the repairs, which mend the hold paths that
# this shortens.
set estimate_source global_routing
if {$route_late_taps} {
  retap_late_points $trunk_clock $route_late_margin routed_late_tap
}
keep_clock_cells
estimate_parasitics -global_routing

foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports $case_inputs]
}
set_mode func
repair_design
read_constraints
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Timing repair strings weak inverters along long nets, so slew is repaired
# once more, with a margin for the difference between global routes and
# extracted wires.
repair_design -slew_margin $route_slew_margin
detailed_placement
check_placement -verbose
tee -variable route_text [list global_route -end_incremental]

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose

estimate_parasitics -global_routing
set overflow [route_overflow $route_text]
set short_edges [route_short_edges $route_text]
write_stage_report $report_dir/7_route_repaired.rpt "7_route, global routes after repair" \
  [list overflow $overflow short_edges $short_edges]

# The adjustments hold back capacity for the detailed router. Overflow over
# the adjusted capacity is reported, and routing stops only where an edge is
# short of real tracks.
if {$short_edges > 0} {
  write_db $build_dir/7_route_global.odb
  error "global route: $short_edges gcell edges short of tracks, detailed routing not started"
}

# Detailed routing starts only with timing nearly met.
set worst [sta::worst_slack -max -scene $slow_corner]
if {$worst < $route_slack_floor} {
  write_db $build_dir/7_route_global.odb
  error [format "global route: setup slack %.3f ns at %s, detailed routing not started" $worst $slow_corner]
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# Hole rules beyond the technology LEF, where a level's settings give them
if {[info exists route_min_hole_areas]} {
  read_min_hole_areas $route_min_hole_areas $build_dir/7_route_holes.lef
}

set drc_report $report_dir/7_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------
filler_placement $fill_masters
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set faults [routed_faults $drc_report]
set antenna_nets [antenna_violations $report_dir/7_route_antennas.rpt]

# -----------------------------------------------------------------------------
# Layout and timing on extracted wires
# -----------------------------------------------------------------------------
write_routed_layout $build_dir/7_route

write_clock_report $report_dir/7_route_clocks.rpt
write_stage_report $report_dir/7_route.rpt 7_route [dict merge [list overflow $overflow short_edges $short_edges \
  antenna_nets $antenna_nets] $faults]
