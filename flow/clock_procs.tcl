# =============================================================================
# clock_procs.tcl    Clock latency, roots and group taps
# =============================================================================

# -----------------------------------------------------------------------------
# Latency
# -----------------------------------------------------------------------------
# Rising-edge latency of a clock pin, midway between early and late, as the
# port budgets count it
proc pin_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
  # A net that an inverter drives rises on the clock's falling edge, and
  # its rising arrival from the rising edge reads ---.
  if {[regexp {\(\S+ \^\) r ([0-9.eE+\-]+):([0-9.eE+\-]+)} $text -> early late]
      && [string is double -strict $early] && [string is double -strict $late]} {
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
      if {[string match $::clock_cell_pattern $master] || [string match *mux2* $master]} {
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
  # A designed top level closes its spine nets to taps
  if {[info exists ::clock_top_closed_nets]} {
    set nets [lmap net $nets {expr {$net in $::clock_top_closed_nets ? [continue] : $net}}]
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

# Register clock pins below a net, through tree buffers and clock gates,
# and the SRAMs' clk0 pins too where asked
proc registers_below {net {with_srams 0}} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match $::clock_cell_pattern $master] || [is_clock_gate $inst]} {
        lappend queue [[output_iterm $inst] getNet]
      } elseif {$master eq $::sram_master ? ($with_srams && $pin eq $::sram_clock_pin) : $pin eq "CLK"} {
        lappend pins [iterm_pin $iterm]
      }
    }
  }
  return $pins
}

# A clock cell whose loads are all clock buffers or clock gates
proc drives_clock_cells_alone {cell} {
  foreach iterm [input_loads [[output_iterm $cell] getNet]] {
    set inst [$iterm getInst]
    if {![string match $::clock_cell_pattern [[$inst getMaster] getName]] && ![is_clock_gate $inst]} {
      return 0
    }
  }
  return 1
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
    if {![string match $::clock_cell_pattern [[$inst getMaster] getName]]} {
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
# Roots
# -----------------------------------------------------------------------------
# A clock buffer at a point (um), fed from a net, driving a new net of its
# own. Legalizing moves it to the nearest free sites.
proc clock_cell_at {master name x y source} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$cell findITerm A] connect $source
  [output_iterm $cell] connect $net
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
  lappend ::hand_clock_cells $cell
  return $cell
}

# Repeaters on a net from its driver at (x0, y0) towards its loads at
# (x1, y1), one every stage (um) of Manhattan way, first along y; the loads
# move to the last repeater. Returns the nets of the way, the first one
# included.
proc insert_repeaters {net x0 y0 x1 y1 stage master name} {
  set loads [input_loads $net]
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / $stage)))}]
  set nets [list $net]
  set end $net
  for {set i 1} {$i < $count} {incr i} {
    set way [expr {$length * $i / double($count)}]
    if {$way <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $way : -$way)}]
    } else {
      set y $y1
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($way - abs($y1 - $y0))}]
    }
    set end [[output_iterm [clock_cell_at $master "${name}_$i" $x $y $end]] getNet]
    lappend nets $end
  }
  if {$end ne $net} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $end
    }
  }
  return $nets
}

# A clock buffer of the upper tree that drives too much gets a second one of
# the same size beside it, fed from the same net; the loads are halved along
# the longer side of their box, and each buffer drives one half.
proc double_clock_buffer {cell name} {
  set block [ord::get_db_block]
  set sinks [lmap iterm [input_loads [[output_iterm $cell] getNet]] {list $iterm {*}[inst_xy [$iterm getInst]]}]
  if {[llength $sinks] < 2} {
    return ""
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set copy [odb::dbInst_create $block [$cell getMaster] $name]
  set net  [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$cell findITerm A] getNet]
  [output_iterm $copy] connect $net
  foreach sink [lrange $sorted [expr {[llength $sorted] / 2}] end] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation {*}[$cell getLocation]
  $copy setPlacementStatus PLACED
  return $copy
}

# Test clock mux that a clock's port drives
proc port_mux {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set loads [input_loads $net]
  set mux [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match *mux2* [[$mux getMaster] getName]]} {
    error "clock $clock: its port drives [llength $loads] pins, not one test clock mux"
  }
  return $mux
}

# Places a cell this far (um) inside the core from a port's pin, on the
# side of the die edge that the pin lies on.
proc place_beside_pin {inst port distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [[$block findBTerm $port] getBBox]
  set die [$block getDieArea]
  set step [expr {round($distance * $dbu)}]
  set x [$pin xMin]
  set y [$pin yMin]
  set edges [list \
    [expr {$y - [$die yMin]}] [list $x [expr {[$pin yMax] + $step}]] \
    [expr {[$die yMax] - [$pin yMax]}] [list $x [expr {[$pin yMin] - $step - [[$inst getMaster] getHeight]}]] \
    [expr {$x - [$die xMin]}] [list [expr {[$pin xMax] + $step}] $y] \
    [expr {[$die xMax] - [$pin xMax]}] [list [expr {[$pin xMin] - $step - [[$inst getMaster] getWidth]}] $y]]
  set best ""
  foreach {gap place} $edges {
    if {$best eq "" || $gap < $best} {
      set best $gap
      set where $place
    }
  }
  $inst setLocation {*}$where
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Gates by region
# -----------------------------------------------------------------------------
# Loads given as {iterm x y}, halved along the longer side of their box
# until each part fits a square of the size (dbu) and the load count
proc split_by_region {sinks size count} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ($width <= $size && $height <= $size && [llength $sinks] <= $count)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_region [lrange $sorted 0 [expr {$half - 1}]] $size $count] \
    [split_by_region [lrange $sorted $half end] $size $count]
}

# A clock gate whose registers spread beyond one region gets a copy for
# each further region, fed from the same clock, enable and test enable and
# placed at the centre of its loads. Returns the number of copies.
proc copy_gate_by_region {gate size count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sinks [lmap iterm [input_loads [[output_iterm $gate] getNet]] {list $iterm {*}[inst_xy [$iterm getInst]]}]
  set parts [split_by_region $sinks [expr {round($size * $dbu)}] $count]
  set copies 0
  foreach part [lrange $parts 1 end] {
    set name "[$gate getName]_region_[incr copies]"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [output_iterm $copy] connect $net
    # Cells kept by hand, such as scan lockup latches, stay on the gate.
    foreach sink $part {
      if {[[[lindex $sink 0] getInst] isDoNotTouch]} continue
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    set x [expr {round([mean [lmap sink $part {lindex $sink 1}]])}]
    set y [expr {round([mean [lmap sink $part {lindex $sink 2}]])}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  return $copies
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
  retap_pin $gate CLK $shift $nets $corner $name
}

proc retap_pin {gate pin shift nets corner name} {
  set clock_pin [$gate findITerm $pin]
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

# Moves a clock pin to another net, also on a cell kept by hand
proc move_clock_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# A leaf of a clock's ungated tree, the buffer that drives a register, or
# the clock gate above a register, whose clock pins below (SRAM clocks
# included) reach more than the margin after the tree's mean at the slow
# corner, is fed from an earlier net of the ungated tree through a tap. The
# tap brings its latest pin towards the mean plus the margin, and never its
# earliest pin below the tree's earliest. A gate below a leaf that moves
# moves with it. A tap that leaves the latest pin no earlier is taken out
# again. Scheduled groups are left out. Returns the taps kept.
proc retap_late_points {clock margin prefix} {
  set latencies [clock_latencies $clock $::slow_corner]
  set tree_mean [mean [dict get $latencies other]]
  set tree_first [tcl::mathfunc::min {*}[dict get $latencies other]]
  set limit [expr {$tree_mean + $margin}]
  set nets [muxed_nets $clock]
  set points {}
  foreach pin [register_sinks $clock] {
    if {[group_index $pin] ne ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set gate [driving_gate $iterm]
    set point [expr {$gate ne "" ? [list $gate CLK] : [list [driver_of [$iterm getNet]] A]}]
    if {[lindex $point 0] eq ""} continue
    if {[lindex $point 1] eq "A" && ![string match $::clock_buffer_pattern [[[lindex $point 0] getMaster] getName]]} continue
    if {$point ni $points} {
      lappend points $point
    }
  }
  # A gate whose clock pin hangs on a leaf of the list moves with that leaf.
  set leaves [lmap point $points {if {[lindex $point 1] eq "A"} {lindex $point 0} else continue}]
  set points [lmap point $points {
    lassign $point cell pin
    if {$pin eq "CLK" && [driver_of [[$cell findITerm CLK] getNet]] in $leaves} continue
    set point
  }]
  set taps {}
  set undone 0
  foreach point $points {
    lassign $point cell pin
    set below [registers_below [[output_iterm $cell] getNet] 1]
    if {[lsearch -all -inline -not [lmap p $below {group_index $p}] {}] ne ""} continue
    set values [lmap p $below {pin_latency $p $::slow_corner}]
    set latest [tcl::mathfunc::max {*}$values]
    if {$latest <= $limit + $::group_aim_tolerance} continue
    set shift [expr {max($limit - $latest, $tree_first - [tcl::mathfunc::min {*}$values])}]
    if {$shift > -$::group_aim_tolerance} continue
    # A cell kept at its size keeps it; only its clock pin moves.
    set kept [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    set source [[$cell findITerm $pin] getNet]
    # An SRAM's clock hangs beside its capture gate, on the same net, and
    # must move with that gate, or the macro would be clocked after its
    # capture registers by the whole shift. Other gates on the net, and
    # other SRAMs' clocks, stay.
    set companions {}
    if {$pin eq "CLK"} {
      foreach iterm [input_loads $source] {
        set other [$iterm getInst]
        if {$other eq $cell || ![string match $::clock_buffer_pattern [[$other getMaster] getName]]} continue
        set reached [registers_below [[output_iterm $other] getNet] 1]
        if {[llength $reached] != 1 || ![string match "*/$::sram_clock_pin" [get_full_name [lindex $reached 0]]]} continue
        set sram [[sta::sta_to_db_pin [lindex $reached 0]] getInst]
        set registers [capture_registers $sram]
        if {[llength $registers] && [driving_gate [[lindex $registers 0] findITerm CLK]] eq $cell} {
          lappend companions $iterm
        }
      }
    }
    set name "${prefix}_[expr {[llength $taps] + $undone + 1}]"
    set tap [retap_pin $cell $pin $shift $nets $::slow_corner $name]
    # The tap drives the way to the far pin at the strongest size, with
    # repeaters every trunk stage, so that the edge stays sharp there.
    $tap swapMaster [[ord::get_db] findMaster [lindex $::tap_sizes end]]
    lassign [inst_xy $tap] tx ty
    lassign [inst_xy $cell] cx cy
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set way [insert_repeaters [[output_iterm $tap] getNet] [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] \
      [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $::trunk_stage $::trunk_master ${name}_way]
    foreach iterm $companions {
      move_clock_pin $iterm [[$cell findITerm $pin] getNet]
    }
    estimate_parasitics_here
    set now [tcl::mathfunc::max {*}[lmap p $below {pin_latency $p $::slow_corner}]]
    if {$now >= $latest - $::group_aim_tolerance} {
      # The pins go back to the net they came from before the tap and its
      # repeaters come out, which would leave them on the earlier net.
      foreach clock_pin [concat [list [$cell findITerm $pin]] $companions] {
        move_clock_pin $clock_pin $source
      }
      foreach net [lrange [lreverse $way] 0 end-1] {
        remove_clock_cell [driver_of $net]
      }
      remove_clock_cell $tap
      estimate_parasitics_here
      incr undone
    } else {
      lappend taps $tap
    }
    $cell setDoNotTouch $kept
  }
  puts [format "%s: %d clock pins fed from earlier nets, %d taps taken out again, tree mean %.3f ns at %s" \
    $prefix [llength $taps] $undone $tree_mean $::slow_corner]
  return $taps
}

# A leaf of the ungated tree, or a clock gate, whose earliest register lies
# more than the spread before the clock's latest at the slow corner gets
# clock buffers in front of it, each counted at the pad delay, so that the
# tree's early end comes up towards its late one. Scheduled groups and SRAM
# capture gates are left out. Returns the number of pads.
proc pad_early_points {clock spread master delay prefix} {
  set latest [tcl::mathfunc::max {*}[dict get [clock_latencies $clock $::slow_corner] other]]
  # A level may count the spread from the register at a share of the
  # clock's registers, so that a few late ones do not lift the rest
  if {[info exists ::early_reference_share]} {
    set sorted [lsort -real [dict get [clock_latencies $clock $::slow_corner] other]]
    set latest [lindex $sorted [expr {min([llength $sorted] - 1, int($::early_reference_share * [llength $sorted]))}]]
  }
  set floor [expr {$latest - $spread}]
  set done {}
  set pads 0
  foreach pin [register_sinks $clock] {
    if {[group_index $pin] ne ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set gate [driving_gate $iterm]
    if {$gate ne ""} {
      set point [list $gate CLK]
    } else {
      set driver [driver_of [$iterm getNet]]
      if {$driver eq "" || ![string match $::clock_buffer_pattern [[$driver getMaster] getName]]} continue
      set point [list $driver A]
    }
    if {$point in $done} continue
    lappend done $point
    lassign $point cell name
    set below [registers_below [[output_iterm $cell] getNet] 1]
    if {[lsearch -glob [lmap p $below {get_full_name $p}] "*/$::sram_clock_pin"] >= 0} continue
    set values [lsearch -all -inline -not [lmap p $below {pin_latency $p $::slow_corner}] {}]
    if {![llength $values]} continue
    set lead [expr {$floor - [tcl::mathfunc::min {*}$values]}]
    set count [expr {int(round($lead / $delay))}]
    # Counted from a share of the registers, a point whose registers spread
    # keeps its latest one within that register
    if {[info exists ::early_reference_share]} {
      set count [expr {min($count, int(floor(($latest - [tcl::mathfunc::max {*}$values]) / $delay)))}]
    }
    set kept [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    for {set i 0} {$i < $count} {incr i} {
      insert_clock_cell [$cell findITerm $name] $master "${prefix}_[incr pads]"
    }
    $cell setDoNotTouch $kept
  }
  return $pads
}

# Wires are estimated from placement until a stage has global routes.
set estimate_source placement
proc estimate_parasitics_here {} {
  # A net made since the last global route has no route, and its wire would
  # count as none, so the new nets are routed first.
  if {$::estimate_source eq "global_routing"} {
    global_route -end_incremental
    global_route -start_incremental
  }
  estimate_parasitics -$::estimate_source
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
  foreach iterm [input_loads [[output_iterm $cell] getNet]] {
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
