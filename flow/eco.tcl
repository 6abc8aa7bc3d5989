# =============================================================================
# eco.tcl    Repairs on the routed layout
# =============================================================================

source flow/settings.tcl
source flow/clock_settings.tcl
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
# Weak drivers of long wires
# -----------------------------------------------------------------------------
# Timing repair strings inverter pairs of the smallest size along long nets,
# and a crowded channel can send such a net down to met1. Sign-off read two
# of them at 0.52 ns while the router's extraction saw no wire on them at
# all, so the repair below never reached them. Each smallest inverter that
# drives more routed wire than the limit takes the next size, which has the
# same footprint, and its nets are routed again.
remove_fillers
global_route -start_incremental
set swapped {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [set wire [$net getWire]] eq "NULL"} continue
  if {[$wire getLength] / double($dbu) < $weak_driver_length} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $weak_driver_sizes $master] && ![$inst isDoNotTouch]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $weak_driver_sizes $master]]
      lappend swapped $inst
    }
  }
}
set rerouted {}
foreach inst $swapped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $rerouted} {
      lappend rerouted $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
puts "weak drivers: [llength $swapped] sized up, [llength $rerouted] nets routed again"
if {[llength $swapped]} {
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 0
}

# -----------------------------------------------------------------------------
# Repairs
# -----------------------------------------------------------------------------
# Routed wires load some drivers more than the estimates did, so a few data
# pins exceed the 0.5 ns slew limit at the slow corner once extracted. The
# repair aims below the limit, because sign-off's extraction read two pins
# at 0.526 ns that this one put under 0.5 ns.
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
set faults [routed_faults $report_dir/7_eco_drc.rpt]
set antenna_nets [antenna_violations $report_dir/7_eco_antennas.rpt]

# -----------------------------------------------------------------------------
# Layout and timing on extracted wires
# -----------------------------------------------------------------------------
write_routed_layout $build_dir/7_eco

write_clock_report $report_dir/7_eco_clocks.rpt
write_stage_report $report_dir/7_eco.rpt 7_eco [dict merge [list antenna_nets $antenna_nets] $faults]
