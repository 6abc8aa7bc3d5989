# =============================================================================
# eco_route.tcl    Functional ECO, step 5: repair of the paths that the
#                  change touches, incremental global and detailed routing
#                  of the changed nets, and repair on extracted wires
# =============================================================================

source flow/settings.tcl
source flow/clock_settings.tcl
source flow/eco_settings.tcl
set stage_input 9_eco_place.odb
set clock_tree_built 1
source flow/read_corners.tcl
source flow/clock_procs.tcl
source flow/clock_report.tcl
source flow/eco_procs.tcl

set_placement_padding -masters $tie_master -left 1 -right 1
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set channel [open $build_dir/9_eco_place.nets]
set net_names [split [string trim [read $channel]] \n]
close $channel

set change_cells [read_change_cells $::env(ECO_CHANGE)]

# -----------------------------------------------------------------------------
# Holding the base
# -----------------------------------------------------------------------------
# Repair may size and buffer the change's own cells, the cells that repair
# adds for it and the nets whose pins the change moved.
proc hold_unchanged {} {
  set free_nets [dict create]
  foreach name $::net_names {
    dict set free_nets $name 1
  }
  set held [hold_base $::change_cells $free_nets]
  puts "eco_route: [dict size $::change_cells] cells and [dict size $free_nets] nets free for repair,\
    [llength [lindex $held 0]] cells and [llength [lindex $held 1]] nets held"
  return $held
}

# Cells that a repair added join the change, their nets its routes
proc adopt_new_cells {before} {
  set added [cells_added $before]
  foreach name $added {
    set inst [$::block findInst $name]
    dict set ::change_cells $name 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend ::net_names [$net getName]
      }
    }
  }
  set ::net_names [lsort -unique $::net_names]
  return $added
}

# Base cells keep their places while the repair's cells are legalized
# Base cells that a repair may size stay in place too
set sizable [dict create]
proc lock_base {} {
  set ::locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {(![dict exists $::change_cells $name] || [dict exists $::sizable $name])
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked [$inst getName]
    }
  }
}

proc unlock_base {} {
  foreach name $::locked {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# -----------------------------------------------------------------------------
# Repair on placed wires
# -----------------------------------------------------------------------------
# Synthesis leaves the buffering of wide nets to the layout, and the
# change's comparators sit on long nets from the fingers.
remove_fillers
set held [hold_unchanged]
set before [cell_names]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# The repair's cells take free sites; base cells stay where they are.
lock_base
detailed_placement
unlock_base
release_base $held eco_route
set placed_repair [adopt_new_cells $before]
puts "eco_route: repair on placed wires added [llength $placed_repair] cells"
filler_placement $fill_masters
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Global route of the changed nets
# -----------------------------------------------------------------------------
# Every net whose pins changed loses its wires; a new net, which has none,
# is marked for the router by taking one pin off and back.
proc route_again {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    } else {
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr count
  }
  return $count
}

global_route -start_incremental
set rerouted [route_again $net_names]
tee -variable route_text [list global_route -end_incremental]
puts "eco_route: $rerouted nets routed again"

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------
# The change's routes detour round the plaza's crowded parts, longer than
# placement estimates, so its nets are repaired again on their global
# routes, with a slew margin for the difference from extracted wires; the
# incremental session routes what the repair changes.
remove_fillers
set held [hold_unchanged]
set before [cell_names]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $eco_route_slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
lock_base
detailed_placement
unlock_base
tee -variable route_text [list global_route -end_incremental]
release_base $held eco_route
set global_repair [adopt_new_cells $before]
puts "eco_route: repair on global routes added [llength $global_repair] cells"
filler_placement $fill_masters
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set drc_report $report_dir/9_eco_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
# The detailed router moves neighbouring wires to make room for the
# change's, so the paths are repaired once more on extracted wires. Base
# cells are held and keep their places; free are the change's nets and the
# base nets whose slew or load limits the routes broke (the base met every
# limit), which the repair may buffer. It aims at the constraints' limits,
# since the base flow's tighter aim would buffer base nets that the change
# left as they were. The repair routes what it changes. The pins over
# their limits are read on an extraction that the timer takes in (without
# -for_timing it reads the earlier global-route estimates instead).
remove_fillers
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES_SLOW)
tee -variable limit_text [list report_check_types -max_slew -max_capacitance -violators]
set broken 0
set broken_names {}
foreach pin [limit_violations $limit_text] {
  set iterm [db_iterm $pin]
  if {$iterm eq ""} {
    set net [[$block findBTerm $pin] getNet]
  } else {
    set net [$iterm getNet]
  }
  lappend net_names [$net getName]
  lappend broken_names [$net getName]
  incr broken
}
set net_names [lsort -unique $net_names]
# The repair buffers no net whose driver is held, so the drivers of the
# broken nets are free to be buffered from and sized, in their places.
# A net of a clock tree, which feeds clock pins or tree cells, stays held.
proc feeds_clocks {net} {
  foreach iterm [input_loads $net] {
    if {[[$iterm getMTerm] getName] in {CLK clk0 clk1}
        || [string match $::clock_cell_pattern [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set drivers 0
foreach name [lsort -unique $broken_names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver [driver_of $net]
  if {$driver ne "" && ![dict exists $change_cells [$driver getName]] && ![$driver isDoNotTouch]
      && ![feeds_clocks $net]} {
    dict set change_cells [$driver getName] 1
    dict set sizable [$driver getName] 1
    incr drivers
  }
}
puts "eco_route: $broken pins over their limits on extracted wires, $drivers base drivers freed"
set held [hold_unchanged]
set before [cell_names]
lock_base
repair_on_extraction $::env(RC_RULES_SLOW) $eco_rounds
unlock_base
read_constraints
release_base $held eco_route
set routed_repair [adopt_new_cells $before]
puts "eco_route: repair on extracted wires added [llength $routed_repair] cells"
filler_placement $fill_masters
global_connect
check_placement -verbose

set channel [open $build_dir/9_eco_repair.cells w]
puts $channel [join [concat $placed_repair $global_repair $routed_repair] \n]
close $channel

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set faults [routed_faults $drc_report]
set antenna_nets [antenna_violations $report_dir/9_eco_route_antennas.rpt]

# -----------------------------------------------------------------------------
# Layout and timing on extracted wires
# -----------------------------------------------------------------------------
write_routed_layout $build_dir/9_eco_route

# Paths through the changed nets, at every scene
set channel [open $report_dir/9_eco_paths.rpt w]
set pins {}
foreach name $net_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [iterm_pin $iterm]
    }
  }
}
foreach scene [scene_names] {
  foreach delay {max min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -scene $scene -group_path_count 1 -sort_by_slack]
    foreach path $paths {
      puts $channel [format "%-22s %s slack %7.3f ns  end %s" $scene $delay [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $channel
puts [exec cat $report_dir/9_eco_paths.rpt]

write_clock_report $report_dir/9_eco_route_clocks.rpt
write_stage_report $report_dir/9_eco_route.rpt 9_eco_route [dict merge [list nets_rerouted $rerouted \
  repair_cells [expr {[llength $placed_repair] + [llength $global_repair] + [llength $routed_repair]}] \
  antenna_nets $antenna_nets] $faults]
