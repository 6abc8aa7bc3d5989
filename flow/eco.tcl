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
source flow/free_sites.tcl
source flow/eco_procs.tcl

# A level's settings of this stage
set repair_sink_slew            {}
set repair_slew_passes          0
set repair_move_limit           10.0
set repair_repeater_move_limit  40.0
set repair_slow_net_buffer      sky130_fd_sc_hd__buf_4
if {[info exists ::env(REPAIR_SETTINGS)] && $::env(REPAIR_SETTINGS) ne ""} {
  source $::env(REPAIR_SETTINGS)
}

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
# Slow register clock pins
# -----------------------------------------------------------------------------
# A leaf net whose register clock pins exceed the sink slew at ss on the
# extracted wires hands its far loads, those more than half the farthest
# load's distance from the driver, to a clock buffer halfway to them.
proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 5 $pin]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "no slew of [get_full_name $pin] at $corner"
  }
  expr {max($rise, $fall)}
}

if {$repair_sink_slew ne ""} {
  write_extraction $build_dir/7_eco_leaves
  set slow_nets {}
  foreach clock [all_clocks] {
    foreach pin [register_sinks $clock] {
      if {[pin_slew $pin $slow_corner] <= $repair_sink_slew} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ni $slow_nets} {
        lappend slow_nets $net
      }
    }
  }
  global_route -start_incremental
  set split_nets {}
  foreach net $slow_nets {
    lassign [inst_xy [driver_of $net]] dx dy
    set loads {}
    set farthest 0
    foreach iterm [input_loads $net] {
      lassign [inst_xy [$iterm getInst]] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      lappend loads [list $iterm $x $y $distance]
      set farthest [expr {max($farthest, $distance)}]
    }
    set far [lmap load $loads {expr {[lindex $load 3] > $farthest / 2.0 ? $load : [continue]}}]
    set name "slow_leaf_[expr {[llength $split_nets] / 2 + 1}]"
    set cell [insert_clock_cell [lindex $far 0 0] $trunk_master $name]
    set branch [[output_iterm $cell] getNet]
    set sx 0.0
    set sy 0.0
    foreach load $far {
      lassign $load iterm x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      if {[$iterm getNet] ne $branch} {
        move_clock_pin $iterm $branch
      }
    }
    set count [llength $far]
    $cell setLocation [expr {round(($dx + $sx / $count) / 2.0)}] [expr {round(($dy + $sy / $count) / 2.0)}]
    puts [format "%s: %d of %d loads of %s behind %s" $name $count [llength $loads] [$net getName] [$cell getName]]
    lappend split_nets $net $branch
  }
  if {[llength $split_nets]} {
    keep_clock_cells
    detailed_placement
    foreach net $split_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  if {[llength $split_nets]} {
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 0
  }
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

# -----------------------------------------------------------------------------
# Slow nets left by the repair
# -----------------------------------------------------------------------------
# The repair passes over nets of the case-analysis ports and reads some
# routed nets lighter than their written extraction does. Nets whose pins
# exceed the aim on that extraction at ss are mended: a detour (wire over
# twice its box and 100 um more) is routed again, otherwise the driver takes
# the next size of its kind, or a buffer takes the far loads where the
# driver has no room to grow. Only the sized cells and the buffers move.
proc next_size {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {[string first $stem $name] != 0} continue
      set other_size [string range $name [string length $stem] end]
      if {![string is digit -strict $other_size] || $other_size <= $size} continue
      if {$best ne "" && $other_size >= $best_size} continue
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {$usable} {
        set best $name
        set best_size $other_size
      }
    }
  }
  return $best
}

proc slow_nets {aim} {
  write_extraction $::build_dir/7_eco_slew
  judge_slews_at $aim
  with_output_to_variable text {report_check_types -max_slew -violators}
  read_constraints
  read_corner_parasitics $::build_dir/7_eco_slew
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set found [get_pins -quiet $name]
    if {![llength $found]} continue
    set pin [sta::sta_to_db_pin $found]
    if {[[[$pin getInst] getMaster] getType] eq "BLOCK"} continue
    set net [$pin getNet]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# A buffer for the far loads of a net, those more than half the farthest
# load's distance from the driver. It goes to the free sites that split the
# way from the driver to their centre most evenly, so that the driver and
# the buffer each see about half the wire. The legalizer would push it into
# the nearest gap, which in a full region can lie beyond the loads.
proc split_cost {dx dy cx cy x y} {
  set to_driver [expr {abs($x - $dx) + abs($y - $dy)}]
  set to_loads  [expr {abs($x - $cx) + abs($y - $cy)}]
  expr {max($to_driver, $to_loads) + 0.1 * min($to_driver, $to_loads)}
}

proc split_far_loads {net} {
  lassign [inst_xy [driver_of $net]] dx dy
  set loads {}
  set farthest 0
  foreach iterm [input_loads $net] {
    lassign [inst_xy [$iterm getInst]] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend loads [list $iterm $x $y $distance]
    set farthest [expr {max($farthest, $distance)}]
  }
  set far [lmap load $loads {expr {[lindex $load 3] > $farthest / 2.0 ? $load : [continue]}}]
  set dx [expr {$dx / double($::dbu)}]
  set dy [expr {$dy / double($::dbu)}]
  set cx [expr {[mean [lmap load $far {lindex $load 1}]] / double($::dbu)}]
  set cy [expr {[mean [lmap load $far {lindex $load 2}]] / double($::dbu)}]
  set x [expr {($dx + $cx) / 2.0}]
  set y [expr {($dy + $cy) / 2.0}]
  set pins [lmap load $far {iterm_pin [lindex $load 0]}]

  # Clock gates kept by hand may be among the far loads (a gate enable that
  # reaches a gate's region copies). The buffer goes before their pins, and
  # the gates stay where and as they are.
  set kept [lsort -unique [lmap load $far {
    set inst [[lindex $load 0] getInst]
    expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}
  }]]
  foreach name $kept {
    unset_dont_touch $name
  }
  set buffer [insert_buffer -buffer_cell $::repair_slow_net_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name slow_net_buffer -net_name slow_net_split]
  foreach name $kept {
    set_dont_touch $name
  }
  set buffer [$::block findInst [get_full_name $buffer]]
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set sites [expr {[[$buffer getMaster] getWidth] / $site_width + 2}]
  lassign [free_sites_find $sites $x $y [list split_cost $dx $dy $cx $cy]] site_x site_y orient cost
  $buffer setOrient $orient
  $buffer setLocation [expr {$site_x + $site_width}] $site_y
  $buffer setPlacementStatus PLACED
  set bx [expr {($site_x + $site_width) / double($::dbu)}]
  set by [expr {$site_y / double($::dbu)}]
  puts [format "slow nets: %s, %d of %d loads behind %s at (%.1f, %.1f), %.0f um from the driver, %.0f um from\
    the loads" [$net getName] [llength $far] [llength $loads] [$buffer getName] $bx $by [manhattan $dx $dy $bx $by] \
    [manhattan $cx $cy $bx $by]]
  return $buffer
}

# A buffer or inverter
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# The boxes of a cell's signal nets, added up (um)
proc cell_net_boxes {inst} {
  set total 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set total [expr {$total + [net_span $net]}]
    }
  }
  return $total
}

# Sites that no placed cell holds
proc routed_free_sites {} {
  free_sites_init
  foreach inst [$::block getInsts] {
    if {[$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    free_sites_take [$inst getBBox]
  }
}

if {$repair_slew_passes > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set crowded {}
  set slow_net_buffers {}
  set sites_pass 0
  for {set pass 1} {$pass <= $repair_slew_passes} {incr pass} {
    set nets [slow_nets $eco_slew_aim]
    puts "slow nets: pass $pass, [llength $nets] nets over $eco_slew_aim ns at $slow_corner"
    if {![llength $nets]} break
    if {$pass == $repair_slew_passes} {
      puts "slow nets: [join [lmap net $nets {$net getName}] {, }] left after the last pass"
      break
    }
    global_route -start_incremental
    set changed {}
    set moved {}
    set sized {}
    foreach net $nets {
      set driver [driver_of $net]
      if {[is_detour $net 2.0 100.0]} {
        puts [format "slow nets: %s, wire %.0f um round a box of %.0f um, routed again" [$net getName] \
          [wire_length $net] [net_span $net]]
        lappend changed $net
      } elseif {$driver eq "" || [$driver isDoNotTouch]} {
        puts "slow nets: [$net getName], left as it is"
      } elseif {$driver ni $crowded && [set larger [next_size [[$driver getMaster] getName]]] ne ""} {
        puts "slow nets: [$net getName], [$driver getName] from [[$driver getMaster] getName] to $larger"
        dict set sized $driver [list [$driver getMaster] [$driver getLocation] [$driver getOrient] \
          [cell_net_boxes $driver]]
        $driver swapMaster [[ord::get_db] findMaster $larger]
        lappend moved $driver
      } else {
        if {$sites_pass != $pass} {
          routed_free_sites
          set sites_pass $pass
        }
        set buffer [split_far_loads $net]
        lappend slow_net_buffers $buffer
        lappend moved $buffer
        lappend changed $net [[output_iterm $buffer] getNet]
      }
    }
    legalize_moved $moved

    # A sized cell that found no room near its place goes back to its size
    # and place, with its wires, since its nets would grow by more than the
    # size gains, and its net takes a buffer in the next pass. A repeater
    # may move farther where its nets grow by no more than the move limit,
    # because it then moves along its wires.
    set kept $moved
    dict for {driver old} $sized {
      lassign $old master location orient boxes
      lassign $location x0 y0
      lassign [$driver getLocation] x y
      set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
      set growth [expr {[cell_net_boxes $driver] - $boxes}]
      set along [expr {[is_repeater $driver] && $distance <= $repair_repeater_move_limit && $growth <= $repair_move_limit}]
      if {$distance > $repair_move_limit && !$along} {
        puts [format "slow nets: %s would move %.1f um, its nets' boxes %+.1f um, left at %s" [$driver getName] \
          $distance $growth [$master getName]]
        $driver swapMaster $master
        $driver setOrient $orient
        $driver setLocation $x0 $y0
        lappend crowded $driver
        set kept [lsearch -all -inline -not -exact $kept $driver]
        continue
      }
      if {$distance > $repair_move_limit} {
        puts [format "slow nets: %s moves %.1f um along its nets, their boxes %+.1f um" [$driver getName] $distance \
          $growth]
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend changed [$iterm getNet]
        }
      }
    }
    # A cell that stays sized, or a buffer, may have taken a place that a
    # cell put back had left, so these are legalized once more round it.
    if {[llength $kept] < [llength $moved]} {
      legalize_moved $kept
    }
    foreach buffer $moved {
      if {$buffer in $slow_net_buffers} {
        lassign [inst_xy $buffer] x y
        puts [format "slow nets: %s placed at (%.1f, %.1f)" [$buffer getName] [expr {$x / double($dbu)}] \
          [expr {$y / double($dbu)}]]
      }
    }
    foreach net [lsort -unique $changed] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    if {![llength $changed]} continue
    route_until_clean 6 "slow nets: pass $pass"
  }
  puts "slow nets: [llength $slow_net_buffers] buffers added"

  # The passes route nets again beside paths that the repair left with
  # little slack, so the repair runs once more where setup fails now.
  set worst [sta::worst_slack -max -scene $slow_corner]
  puts [format "slow nets: setup WNS %.3f ns at %s after the passes" $worst $slow_corner]
  if {$worst < 0.0} {
    foreach mode $modes {
      set_mode $mode
      set_max_transition $eco_slew_aim [current_design]
    }
    set_mode func
    repair_on_extraction $::env(RC_RULES_SLOW) $eco_rounds
    read_constraints
    set nets [slow_nets $eco_slew_aim]
    puts [format "slow nets: setup WNS %.3f ns at %s after the repair, %d nets over %.2f ns" \
      [sta::worst_slack -max -scene $slow_corner] $slow_corner [llength $nets] $eco_slew_aim]
  }
}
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
