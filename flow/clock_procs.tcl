# =============================================================================
# clock_procs.tcl    Clock latency, gate copies and group taps
# =============================================================================

# -----------------------------------------------------------------------------
# Latency
# -----------------------------------------------------------------------------
# Rising-edge latency of a clock pin, midway between early and late, as the
# port budgets count it
proc pin_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
  if {[regexp {\(\S+ \^\) r ([0-9.eE+\-]+):([0-9.eE+\-]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Edge-triggered register clock pins of a clock, SRAMs left out
proc register_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master ne $::sram_master} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Finger index of a register in the scheduled group, or empty
proc group_index {pin} {
  set name [get_full_name [get_property $pin instance]]
  if {[regexp $::group_pattern $name -> index]} {
    return $index
  }
  return ""
}

# Latencies of a clock's registers at a corner: {all {...} other {...}
# group {index {...}}}, where other leaves the scheduled groups out
proc clock_latencies {clock corner} {
  set all {}
  set other {}
  set groups {}
  foreach pin [register_sinks $clock] {
    set latency [pin_latency $pin $corner]
    if {$latency eq ""} continue
    lappend all $latency
    set index [group_index $pin]
    if {$clock eq $::group_clock && $index ne ""} {
      dict lappend groups $index $latency
    } else {
      lappend other $latency
    }
  }
  dict create all $all other $other group $groups
}

# -----------------------------------------------------------------------------
# Tree structure
# -----------------------------------------------------------------------------
proc is_clock_gate {inst} {
  string match $::clock_gate_pattern [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets of a clock above its gates: from the port through buffers and the
# test clock mux. A gate's clock pin may only move among these nets.
proc ungated_nets {clock} {
  set block [ord::get_db_block]
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set queue [list [[$block findBTerm $port] getNet]]
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_gate $inst] || [$inst isBlock]} continue
      set output [output_iterm $inst]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {[string match $::clock_buffer_pattern $master] || [string match *mux2* $master]} {
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

# Nets of a clock above its gates and behind its test clock mux. A tap for
# a scheduled group must hang here, so that its registers follow scan_clk in
# shift like the rest of the tree.
proc muxed_nets {clock} {
  set above [ungated_nets $clock]
  set queue {}
  foreach net $above {
    set driver [driver_of $net]
    if {$driver ne "" && [string match *mux2* [[$driver getMaster] getName]]} {
      lappend queue $net
    }
  }
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $nets} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set output [output_iterm [$iterm getInst]]
      if {$output ne "" && [$output getNet] ne "NULL" && [$output getNet] in $above} {
        lappend queue [$output getNet]
      }
    }
  }
  if {![llength $nets]} {
    error "clock $clock: no net behind a test clock mux"
  }
  return $nets
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Register clock pins below a net, through tree buffers and clock gates
proc registers_below {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match $::clock_buffer_pattern $master] || [is_clock_gate $inst]} {
        lappend queue [[output_iterm $inst] getNet]
      } elseif {[$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK] && $master ne $::sram_master} {
        lappend pins [iterm_pin $iterm]
      }
    }
  }
  return $pins
}

# The clock gate that drives a register clock pin through tree buffers
proc driving_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return $inst
    }
    if {![string match $::clock_buffer_pattern [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Clock gate copies
# -----------------------------------------------------------------------------
# Sinks are halved along the longer side of their box until each part fits
# both the count and the span, so that a copy drives a compact cluster.
proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 $half-1] $limit $span] [split_sinks [lrange $sorted $half end] $limit $span]
}

proc place_at_centre {inst sinks} {
  set x [mean [lmap sink $sinks {lindex $sink 1}]]
  set y [mean [lmap sink $sinks {lindex $sink 2}]]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Copies a gate so that each copy drives at most limit registers, near them.
# The registers of a scheduled group get one copy of their own, whatever
# their count. Cells under dont_touch (the scan lockup latches) stay on the
# original.
proc split_gate {gate limit span} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set parts {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] isDoNotTouch]} continue
    lassign [inst_xy [$iterm getInst]] x y
    set key [group_index [iterm_pin $iterm]]
    dict lappend parts $key [list $iterm $x $y]
  }
  set groups {}
  dict for {key sinks} $parts {
    if {$key eq ""} {
      lappend groups {*}[split_sinks $sinks $limit $span]
    } else {
      lappend groups $sinks
    }
  }
  if {[llength $groups] < 2} {
    return 0
  }
  set count 0
  foreach sinks [lrange $groups 1 end] {
    incr count
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$count"]
    set net  [odb::dbNet_create $block "[$output getName]_copy$count"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $copy $sinks
  }
  place_at_centre $gate [lindex $groups 0]
  return $count
}

# -----------------------------------------------------------------------------
# Group taps
# -----------------------------------------------------------------------------
proc group_mean {pins corner} {
  mean [lmap pin $pins {pin_latency $pin $corner}]
}

# Feeds a gate's clock pin from the ungated net whose arrival comes nearest
# to the shift asked for, without passing it, through a clock buffer placed
# where that net comes closest to the gate. The buffer keeps the long wire to
# the gate off the net, whose other sinks would be delayed by its load.
# Nets close to the gate are preferred.
proc retap_gate {gate shift nets corner name} {
  set clock_pin [$gate findITerm CLK]
  set now [pin_latency [iterm_pin $clock_pin] $corner]
  set wanted [expr {$now + $shift}]
  lassign [inst_xy $gate] gx gy
  set best ""
  set best_cost 1e9
  set fallback ""
  set most_early -1e9
  foreach net $nets {
    if {$net eq [$clock_pin getNet]} continue
    set driver ""
    set distance 1e12
    set nearest {}
    # On the test clock mux's own net, a tap stands beside the first tree
    # buffer, at the far end of the mux's wire, which it then does not
    # lengthen.
    set net_driver [driver_of $net]
    set mux_net [expr {$net_driver ne "" && [string match *mux2* [[$net_driver getMaster] getName]]}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        if {$mux_net} continue
      }
      lassign [inst_xy [$iterm getInst]] x y
      set span [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$span < $distance} {
        set distance $span
        set nearest [list $x $y]
      }
    }
    if {$driver eq ""} continue
    set arrival [pin_latency [iterm_pin $driver] $corner]
    if {$arrival eq ""} continue
    set microns [expr {$distance / double($::dbu)}]
    set early [expr {$wanted - ($arrival + $::tap_cell_delay + $::tap_wire_delay * $microns)}]
    if {$early > $most_early} {
      set most_early $early
      set fallback [list $net $nearest]
    }
    if {$early < -$::group_aim_tolerance} continue
    set cost [expr {$early + $::tap_distance_cost * $microns}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $nearest]
    }
  }
  # Where no net is early enough by the estimate, the earliest one serves.
  if {$best eq ""} {
    puts [format "%s: no net of the tree is early enough by %.3f ns, the earliest is taken" \
      [$gate getName] [expr {-$most_early}]]
    set best $fallback
  }
  lassign $best net nearest
  set cell [insert_clock_cell $clock_pin $::tap_cell $name]
  [$cell findITerm A] disconnect
  [$cell findITerm A] connect $net
  $cell setLocation {*}$nearest
  return $cell
}

# -----------------------------------------------------------------------------
# Clock cells placed by hand
# -----------------------------------------------------------------------------
# A buffer in front of one clock pin, placed beside its cell. The cells put
# in by hand are listed, so that the repairs can be told to keep them.
set hand_clock_cells {}

proc insert_clock_cell {iterm master name} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "clock cell $name could not be made"
  }
  set net  [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set source [$iterm getNet]
  $iterm disconnect
  [$cell findITerm A] connect $source
  [$cell findITerm X] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [inst_xy [$iterm getInst]] x y
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::hand_clock_cells $cell
  return $cell
}

# The repairs size and remove cells put in by hand unless told to keep them.
proc keep_clock_cells {} {
  foreach cell $::hand_clock_cells {
    $cell setDoNotTouch 1
    set_dont_touch [$cell getName]
  }
}

proc remove_clock_cell {cell} {
  set ::hand_clock_cells [lsearch -all -inline -not -exact $::hand_clock_cells $cell]
  set source [[$cell findITerm A] getNet]
  set net [[$cell findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $cell} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

# Puts clock cells in front of a pin, one at a time, each the one that
# brings a measure nearest its aim, while that gains. measure is a command
# that returns the error to bring to zero at the slow corner. Returns the
# cells kept.
proc pad_clock_pin {iterm name measure {limit ""}} {
  if {$limit eq ""} {
    set limit $::clock_pad_limit
  }
  set kept {}
  estimate_parasitics -placement
  set error [expr {abs([{*}$measure])}]
  while {[llength $kept] < $limit && $error > $::group_aim_tolerance} {
    set best ""
    set best_error $error
    set cell_name "${name}_[llength $kept]"
    foreach master $::clock_delay_cells {
      set cell [insert_clock_cell $iterm $master $cell_name]
      estimate_parasitics -placement
      set trial [expr {abs([{*}$measure])}]
      remove_clock_cell $cell
      if {$trial < $best_error} {
        set best_error $trial
        set best $master
      }
    }
    if {$best eq ""} break
    set cell [insert_clock_cell $iterm $best $cell_name]
    lappend kept $cell
    set error $best_error
  }
  estimate_parasitics -placement
  return $kept
}

# Slowest edge at the loads of a clock cell
proc output_slew {cell} {
  set worst 0.0
  foreach iterm [input_loads [[$cell findITerm X] getNet]] {
    set worst [expr {max($worst, [get_property [iterm_pin $iterm] slew_max])}]
  }
  return $worst
}

# Tries each clock cell size for a cell and keeps the best for the measure.
# With a slew limit, a size whose output edge is slower than the limit at
# any of its loads is passed over, unless no size meets it.
proc size_clock_cell {cell measure {slew_limit ""} {masters ""}} {
  if {$masters eq ""} {
    set masters $::clock_delay_cells
  }
  estimate_parasitics -placement
  set best ""
  set best_error 1e9
  set fastest ""
  set fastest_slew 1e9
  foreach master $masters {
    $cell swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set error [expr {abs([{*}$measure])}]
    set slew [output_slew $cell]
    if {$slew < $fastest_slew} {
      set fastest_slew $slew
      set fastest $master
    }
    if {$slew_limit ne "" && $slew > $slew_limit} continue
    if {$error < $best_error} {
      set best_error $error
      set best $master
    }
  }
  if {$best eq ""} {
    puts [format "%s: no size keeps the slew within %.3f ns, %s gives %.3f" [$cell getName] $slew_limit \
      $fastest $fastest_slew]
    set best $fastest
  }
  $cell swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  return $best
}
