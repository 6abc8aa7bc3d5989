# =============================================================================
# eco_fix.tcl    Functional ECO, the last step of repair: nets that still
#                break a slew or load limit on extracted wires are mended
#                by their cause, and routed again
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

set_placement_padding -masters $tie_master -left 1 -right 1
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Cells that the change and its repair added, which may take another size
set new_cells [read_change_cells $::env(ECO_CHANGE)]
set channel [open $build_dir/9_eco_repair.cells]
foreach name [split [string trim [read $channel]] \n] {
  dict set new_cells $name 1
}
close $channel

# A buffer for far loads, the reach beyond which a load is far (um), and
# the routed length past which a net counts as a detour: twice the box
# round its cells and 100 um more than it
set eco_fix_buffer        sky130_fd_sc_hd__buf_4
set eco_fix_reach         60.0
set eco_fix_detour_ratio  2.0
set eco_fix_detour_excess 100.0
set eco_fix_passes        6

# -----------------------------------------------------------------------------
# Pins over their limits
# -----------------------------------------------------------------------------
# Both modes: scan_en and the scan links toggle only in shift. The stage's
# extraction reads slews up to 4.4 % under sign-off's on the change's nets,
# so it judges at the aim of the settings, not at the constraints' limit.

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

# -----------------------------------------------------------------------------
# Causes
# -----------------------------------------------------------------------------
# Far loads: the loads farther than the reach from the net's driver go to
# buffers, one for each group of far loads that lie within the reach of one
# another, at the group's mean place in the first pass, so that the driver
# sees few loads and each buffer a short wire; halfway to the driver in a
# later pass, which splits a wire that is still too long.
proc far_load_groups {net} {
  lassign [inst_xy [driver_of $net]] dx dy
  set reach [expr {$::eco_fix_reach * $::dbu}]
  set groups {}
  foreach iterm [input_loads $net] {
    lassign [inst_xy [$iterm getInst]] x y
    if {abs($x - $dx) + abs($y - $dy) <= $reach} continue
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($x - $gx) + abs($y - $gy) <= $reach} {
        lappend members [list $iterm $x $y]
        set gx [mean [lmap member $members {lindex $member 1}]]
        set gy [mean [lmap member $members {lindex $member 2}]]
        lset groups $index [list $gx $gy $members]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y [list [list $iterm $x $y]]]
    }
  }
  return $groups
}

# A buffer of the stage for these pins, at a place given in database units
proc fix_buffer {pins x y} {
  set buffer [insert_buffer -buffer_cell $::eco_fix_buffer -load_pins $pins \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name eco_fix -net_name eco_fix_net]
  $::block findInst [get_full_name $buffer]
}

proc buffer_far_loads {net pass} {
  lassign [inst_xy [driver_of $net]] dx dy
  set buffers {}
  foreach group [far_load_groups $net] {
    lassign $group x y members
    if {$pass > 1} {
      set x [expr {($x + $dx) / 2.0}]
      set y [expr {($y + $dy) / 2.0}]
    }
    set pins [lmap member $members {iterm_pin [lindex $member 0]}]
    lappend buffers [fix_buffer $pins $x $y]
    puts [format "eco_fix: pass %d, %s, %d loads beyond %.0f um to a buffer at (%.1f, %.1f)" $pass \
      [$net getName] [llength $pins] $::eco_fix_reach [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
  return $buffers
}

# A cell that grows, or a buffer beside a driver in a full row, can be
# legalized away from its nets. The last two passes neither widen a cell nor
# put a buffer beside a driver, so that they can still mend what the earlier
# passes moved.
#
# A weak driver: a cell of the change or of its repair takes the next drive
# strength of its kind, once, where all its loads lie within reach, or where
# it is of the smallest size and its wire no longer than twice the reach
# (a buffer there would only lengthen a chain of buffers). A base cell is
# sized only in place, to a next size of the same footprint. Otherwise a
# buffer beside the driver takes all its loads, so that the driver sees one
# pin on a short wire.
proc next_size {master} {
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> stem size]} {
    return ""
  }
  set best ""
  foreach candidate [[$master getLib] getMasters] {
    if {[regexp {^(.*)_(\d+)$} [$candidate getName] -> other bigger] && $other eq $stem && $bigger > $size
        && ($best eq "" || $bigger < [lindex $best 0])} {
      set best [list $bigger $candidate]
    }
  }
  lindex $best 1
}

proc size_driver {net pass} {
  set driver [driver_of $net]
  if {[$driver isDoNotTouch] || [lsearch -exact $::tried [$driver getName]] >= 0} {
    return ""
  }
  set master [next_size [$driver getMaster]]
  if {$master eq ""} {
    return ""
  }
  set wider [expr {[$master getWidth] != [[$driver getMaster] getWidth]}]
  if {$wider && $pass > $::eco_fix_passes - 2} {
    return ""
  }
  if {[dict exists $::new_cells [$driver getName]]} {
    set near [expr {![llength [far_load_groups $net]]}]
    set smallest [string match *_1 [[$driver getMaster] getName]]
    if {!$near && !($smallest && [wire_length $net] <= 2 * $::eco_fix_reach)} {
      return ""
    }
  } elseif {$wider} {
    return ""
  }
  lappend ::tried [$driver getName]
  $driver swapMaster $master
  return $driver
}

proc buffer_driver {net pass} {
  set driver [driver_of $net]
  lassign [inst_xy $driver] x y
  set pins [lmap iterm [input_loads $net] {iterm_pin $iterm}]
  set buffer [fix_buffer $pins $x $y]
  puts [format "eco_fix: pass %d, %s, %d loads to a buffer beside the driver %s" $pass [$net getName] \
    [llength $pins] [$driver getName]]
  return $buffer
}

# -----------------------------------------------------------------------------
# Passes
# -----------------------------------------------------------------------------
set buffers {}
set sized {}
set tried {}
set detours {}
set drc_report $report_dir/9_eco_fix_drc.rpt
judge_slews_at $eco_fix_slew_aim
remove_fillers
for {set pass 1} {$pass <= $eco_fix_passes} {incr pass} {
  set broken [broken_nets]
  puts "eco_fix: pass $pass, [llength $broken] nets over the aim"
  if {![llength $broken]} break

  global_route -start_incremental
  set changed {}
  set moved {}
  foreach name $broken {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq ""} {
      puts "eco_fix: pass $pass, $name, no driver, left as it is"
      continue
    }
    set from [[$driver getMaster] getName]
    if {[is_detour $net $eco_fix_detour_ratio $eco_fix_detour_excess] && $name ni $detours} {
      puts [format "eco_fix: pass %d, %s, wire %.0f um round a box of %.0f um, routed again" $pass $name \
        [wire_length $net] [net_span $net]]
      lappend detours $name
      lappend changed $net
    } elseif {[size_driver $net $pass] ne ""} {
      puts [format "eco_fix: pass %d, %s, driver %s from %s to %s" $pass $name [$driver getName] $from \
        [[$driver getMaster] getName]]
      lappend sized [$driver getName]
      lappend moved $driver
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend changed [$iterm getNet]
        }
      }
    } elseif {[llength [set added [buffer_far_loads $net $pass]]]} {
      foreach buffer $added {
        lappend buffers [$buffer getName]
        dict set new_cells [$buffer getName] 1
        lappend moved $buffer
      }
      lappend changed $net
    } elseif {$pass > $eco_fix_passes - 2} {
      puts "eco_fix: pass $pass, $name, left as it is in the last passes"
    } else {
      set buffer [buffer_driver $net $pass]
      lappend buffers [$buffer getName]
      dict set new_cells [$buffer getName] 1
      lappend moved $buffer
      lappend changed $net
    }
  }
  if {![llength $changed]} {
    global_route -end_incremental
    break
  }
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  legalize_moved $moved
  global_route -end_incremental
  route_until_clean 6 "eco_fix: pass $pass" -output_drc $drc_report
}
set left [broken_nets]
read_constraints

# The passes' buffers and sizes lengthen paths that the route stage left with
# little slack, so setup is repaired once more where it fails now, on the
# change's and the repairs' cells and nets alone.
set worst [sta::worst_slack -max -scene $slow_corner]
puts [format "eco_fix: setup WNS %.3f ns at %s after the passes" $worst $slow_corner]
if {$worst < 0.0} {
  set before [cell_names]
  set free_nets [dict create]
  foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set free_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set held [hold_base $new_cells $free_nets]
  repair_on_extraction $::env(RC_RULES_SLOW) $eco_rounds
  release_base $held eco_fix
  lappend buffers {*}[cells_added $before]
  judge_slews_at $eco_fix_slew_aim
  set left [broken_nets]
  read_constraints
  puts [format "eco_fix: setup WNS %.3f ns at %s after the repair" [sta::worst_slack -max -scene $slow_corner] \
    $slow_corner]
}
puts "eco_fix: [llength $buffers] buffers, [llength $sized] cells sized, [llength [lsort -unique $detours]]\
  detours routed again, [llength $left] nets over the aim: [lrange $left 0 9]"

# A sized register that legalization moved can leave its scan link long
# enough to break an antenna rule that the route stage had met
set antenna_count [antenna_violations $report_dir/9_eco_fix_antennas_passes.rpt]
puts "eco_fix: $antenna_count antenna nets after the passes"
if {$antenna_count > 0} {
  set before [cell_names]
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  lappend buffers {*}[cells_added $before]
  route_until_clean 6 "eco_fix: antennas" -output_drc $drc_report
}
filler_placement $fill_masters
global_connect
check_placement -verbose

set channel [open $build_dir/9_eco_fix.cells w]
puts $channel [join [lsort -unique [concat $buffers $sized]] \n]
close $channel

# -----------------------------------------------------------------------------
# Checks, layout and timing on extracted wires
# -----------------------------------------------------------------------------
set faults [routed_faults $drc_report]
set antenna_nets [antenna_violations $report_dir/9_eco_fix_antennas.rpt]
write_routed_layout $build_dir/9_eco_fix
write_clock_report $report_dir/9_eco_fix_clocks.rpt
write_stage_report $report_dir/9_eco_fix.rpt 9_eco_fix [dict merge [list buffers [llength $buffers] \
  sized [llength $sized] detours [llength [lsort -unique $detours]] nets_left [llength $left] \
  antenna_nets $antenna_nets] $faults]
