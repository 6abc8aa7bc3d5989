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

# -----------------------------------------------------------------------------
# Tie cells of the SRAMs
# -----------------------------------------------------------------------------
# The tie cell of every tied SRAM input goes to the free sites nearest its
# pin and is held there (FIRM), so that its net stays a few microns long.
# Where no row faces the pin within sram_tie_reach, the tie is left movable:
# the tree stage's repair put a new tie cell beside a held one that it found
# too far from its pin, and left the held one unconnected.
if {[info exists sram_tie_reach] && $sram_tie_reach > 0} {
  source flow/free_sites.tcl
  free_sites_init
  set tie_cell   [[ord::get_db] findMaster $tie_master]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set tie_sites  [expr {[$tie_cell getWidth] / $site_width + 2}]

  proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  }

  set tie_lines {}
  foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    lassign [box_um [$sram getBBox]] x0 y0 x1 y1
    foreach iterm [$sram getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set held {}
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] eq $tie_master} {
          set held $pin
        }
      }
      if {$held eq ""} continue

      # Repair gives every tied pin a tie cell of its own; one that holds
      # other pins too cannot move to this one.
      set tie [$held getInst]
      set shared [expr {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]] > 0}]
      foreach output [$tie getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
          set shared 1
        }
      }
      if {$shared} {
        error "SRAM ties: [$tie getName] holds [$sram getName]/[[$iterm getMTerm] getName] and other pins"
      }

      # The pin's point on the SRAM's nearest edge
      lassign [box_um [$iterm getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
      set pin_x [expr {($pin_x0 + $pin_x1) / 2.0}]
      set pin_y [expr {($pin_y0 + $pin_y1) / 2.0}]
      set edges [list [expr {$pin_x - $x0}] x $x0 [expr {$x1 - $pin_x}] x $x1 \
                      [expr {$pin_y - $y0}] y $y0 [expr {$y1 - $pin_y}] y $y1]
      lassign [lsort -real -stride 3 -index 0 $edges] -> axis edge
      set pin_$axis $edge

      lassign [free_sites_find $tie_sites $pin_x $pin_y [list manhattan $pin_x $pin_y]] x y orient cost
      $tie setOrient $orient
      $tie setLocation [expr {$x + $site_width}] $y
      $tie setPlacementStatus [expr {$cost <= $sram_tie_reach ? "FIRM" : "PLACED"}]
      lappend tie_lines [list $cost [$tie getName] [$sram getName] [[$iterm getMTerm] getName]]
    }
  }
  set tie_lines [lsort -real -decreasing -index 0 $tie_lines]
  set channel [open $report_dir/5_detail_place_sram_ties.rpt w]
  puts $channel "Tie cells of SRAM inputs, on the free sites nearest their pins before legalization"
  puts $channel [format "%-48s %-44s %-10s %9s  %s" tie sram pin um status]
  set held 0
  set held_farthest 0.0
  foreach line $tie_lines {
    lassign $line cost tie sram pin
    set status [expr {$cost <= $sram_tie_reach ? "FIRM" : "PLACED"}]
    puts $channel [format "%-48s %-44s %-10s %9.2f  %s" $tie $sram $pin $cost $status]
    if {$status eq "FIRM"} {
      incr held
      set held_farthest [expr {max($held_farthest, $cost)}]
    }
  }
  close $channel
  puts [format "SRAM ties: %d of %d held, farthest %.2f um from its pin; the others %.2f um and less" \
    $held [llength $tie_lines] $held_farthest [lindex $tie_lines 0 0]]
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
