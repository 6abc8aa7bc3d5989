# =============================================================================
# detail_place.tcl    Legal placement and placed timing
# =============================================================================

source flow/settings.tcl
set stage_input 4_global_place.odb
source flow/read_design.tcl
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------
# A tie cell next to some cells breaks the implant rule npc.2, so it gets a
# site of room on each side.
set_placement_padding -masters $tie_master -left 1 -right 1

# -----------------------------------------------------------------------------
# Ports held by case analysis
# -----------------------------------------------------------------------------
# Port buffering and repair skip the nets that case analysis holds constant
# in the functional mode, though they switch in scan shift. test_mode then
# reached every clock mux and reset bypass with a slew of 3.8 ns, and the
# scan outputs left through their AND gates. The scan enable tree of the
# chain stitching is kept from the placement repairs, and its upper levels
# reached 2.4 ns of slew, so its buffers are released to this repair.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $scan_enable_buffers [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
repair_case_ports
foreach port [get_ports $case_outputs] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set name [regsub -all {\W} [get_full_name $port] _]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_buffer \
    -net_name ${name}_buffer
}

detailed_placement

# The global router overflowed at the west mouth of channel S, where the
# buses of four SRAMs and the east pins enter. Annealing the legal placement
# for wire length and room for routes took the overflow there from 2,608 to
# 1,301 tracks.
improve_for_routes $improve_effort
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
