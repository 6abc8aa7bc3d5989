# =============================================================================
# eco_fix.tcl    Functional ECO, the last step of repair: nets that still
#                break a slew or load limit on extracted wires get a buffer
#                beside their far loads, and are routed again
# =============================================================================

source flow/settings.tcl
source flow/clock_settings.tcl
source flow/eco_settings.tcl
set stage_input 9_eco_route.odb
set clock_tree_built 1
source flow/read_corners.tcl
source flow/clock_procs.tcl
source flow/clock_report.tcl
source flow/eco_procs.tcl

# A net still over its slew or load limit after the repairs gets this buffer
# beside its loads that lie farther than this from its driver (um)
set eco_fix_buffer sky130_fd_sc_hd__buf_4
set eco_fix_reach  60.0

set_placement_padding -masters $tie_master -left 1 -right 1
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# -----------------------------------------------------------------------------
# Pins over their limits, and a buffer for each such net
# -----------------------------------------------------------------------------
# Both modes: scan_en and the scan links toggle only in shift.
proc broken_nets {} {
  extract_parasitics -for_timing -ext_model_file $::env(RC_RULES_SLOW)
  set limit_text ""
  foreach mode $::modes {
    set_mode $mode
    tee -variable text [list report_check_types -max_slew -max_capacitance -violators]
    append limit_text $text
  }
  set_mode func
  set broken [dict create]
  foreach pin [limit_violations $limit_text] {
    set iterm [db_iterm $pin]
    if {$iterm eq ""} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set broken [$net getName] 1
  }
  return [dict keys $broken]
}

# The loads farther than the reach from the net's driver move to a buffer:
# at their mean place in the first pass, so that the driver sees one load
# and the buffer a short wire; halfway to the driver in a later pass, which
# splits a wire that is still too long.
proc buffer_far_loads {name pass} {
  set net [$::block findNet $name]
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  lassign [inst_xy $driver] dx dy
  set far {}
  set xs {}
  set ys {}
  foreach iterm [input_loads $net] {
    lassign [inst_xy [$iterm getInst]] x y
    if {(abs($x - $dx) + abs($y - $dy)) / double($::dbu) > $::eco_fix_reach} {
      lappend far [iterm_pin $iterm]
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $far]} {
    puts "eco_fix: $name has no load beyond $::eco_fix_reach um of its driver, left as it is"
    return ""
  }
  set x [mean $xs]
  set y [mean $ys]
  if {$pass > 1} {
    set x [expr {($x + $dx) / 2.0}]
    set y [expr {($y + $dy) / 2.0}]
  }
  set x [expr {$x / double($::dbu)}]
  set y [expr {$y / double($::dbu)}]
  set buffer [insert_buffer -buffer_cell $::eco_fix_buffer -load_pins $far -location [list $x $y] \
    -buffer_name eco_fix -net_name eco_fix_net]
  puts [format "eco_fix: pass %d, %s, %d loads beyond %.0f um to a buffer at (%.1f, %.1f)" $pass $name \
    [llength $far] $::eco_fix_reach $x $y]
  return [get_full_name $buffer]
}

set fixed {}
set drc_report $report_dir/9_eco_fix_drc.rpt
remove_fillers
for {set pass 1} {$pass <= 3} {incr pass} {
  set broken [broken_nets]
  puts "eco_fix: pass $pass, [llength $broken] nets over their limits"
  if {![llength $broken]} break

  global_route -start_incremental
  set added {}
  foreach name $broken {
    set buffer [buffer_far_loads $name $pass]
    if {$buffer ne ""} {
      lappend added $buffer
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {![llength $added]} {
    global_route -end_incremental
    break
  }
  lappend fixed {*}$added

  # Base cells keep their places
  set free [dict create]
  foreach name $added {
    dict set free [string map {[ \\[ ] \\]} $name] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  tee -variable route_text [list global_route -end_incremental]

  # The router stops a call where its count stops falling; a further call
  # goes on from its wires.
  for {set call 1} {$call <= 6} {incr call} {
    tee -variable route_text [list detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer \
      -top_routing_layer $route_top_layer -verbose 1]
    set left 0
    foreach {line count} [regexp -all -inline {Number of violations = (\d+)} $route_text] {
      set left $count
    }
    puts "eco_fix: pass $pass, detailed route call $call leaves $left violations"
    if {$left == 0} break
  }
}
puts "eco_fix: [llength $fixed] buffers"
filler_placement $fill_masters
global_connect
check_placement -verbose

set channel [open $build_dir/9_eco_fix.cells w]
puts $channel [join $fixed \n]
close $channel

# -----------------------------------------------------------------------------
# Checks, layout and timing on extracted wires
# -----------------------------------------------------------------------------
set faults [routed_faults $drc_report]
set antenna_nets [antenna_violations $report_dir/9_eco_fix_antennas.rpt]
write_routed_layout $build_dir/9_eco_fix
write_clock_report $report_dir/9_eco_fix_clocks.rpt
write_stage_report $report_dir/9_eco_fix.rpt 9_eco_fix [dict merge [list buffers [llength $fixed] \
  antenna_nets $antenna_nets] $faults]
