# =============================================================================
# detail_place.tcl    Legal placement and placed timing
# =============================================================================

source flow/settings.tcl
set stage_input 4_global_place.odb
source flow/read_design.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------
# A tie cell next to some cells breaks the implant rule npc.2, so it gets a
# site of room on each side.
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints 5_detail_place

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isBlock] && ![string match *FILL* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set report $report_dir/5_detail_place.rpt
set channel [open $report w]
puts $channel "Placed design at the slow corner, ideal clocks"
puts $channel [format "  standard-cell area   %10.0f um2 (taps included)" $cell_area]
puts $channel [format "  core less SRAMs      %10.0f um2" [expr {$core_area - $sram_area}]]
puts $channel [format "  utilization          %10.1f %%" [expr {100.0 * $cell_area / ($core_area - $sram_area)}]]
puts $channel [format "  worst setup slack    %10.3f ns" [sta::worst_slack -max]]
puts $channel [format "  total negative slack %10.3f ns" [sta::total_negative_slack -max]]
close $channel

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_properties >> $report

write_db  $build_dir/5_detail_place.odb
write_def $build_dir/5_detail_place.def

# -----------------------------------------------------------------------------
# Trial global route
# -----------------------------------------------------------------------------
# A global route of the saved placement tells where the router will crowd.
# Its routes are not kept.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $report_dir/5_detail_place_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -keep_to_tracks -verbose -congestion_report_file $congestion_report
