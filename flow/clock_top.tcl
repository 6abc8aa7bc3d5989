# =============================================================================
# clock_top.tcl    Designed top level of a clock tree
# =============================================================================

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
# Registers that a load of the root net clocks, a gate's own included
proc sink_weight {iterm} {
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    return [expr {max(1, [llength [registers_below [[output_iterm $inst] getNet]]])}]
  }
  return 1
}

# Loads given as {iterm x y weight}, halved at the weighted median along the
# longer side of their box until each part fits the size (dbu) and weight
proc split_weighted {sinks size weight} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set total  [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 3}]]
  if {[llength $sinks] < 2 || ($width <= $size && $height <= $size && $total <= $weight)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set sum 0
  set half 1
  foreach sink $sorted {
    incr sum [lindex $sink 3]
    if {2 * $sum >= $total} break
    incr half
  }
  set half [expr {min($half, [llength $sorted] - 1)}]
  concat [split_weighted [lrange $sorted 0 [expr {$half - 1}]] $size $weight] \
    [split_weighted [lrange $sorted $half end] $size $weight]
}

# A part of fewer registers than the least joins the part whose centre
# lies nearest to its own
proc part_centre {part} {
  list [mean [lmap sink $part {lindex $sink 1}]] [mean [lmap sink $part {lindex $sink 2}]]
}

proc merge_small_parts {parts} {
  set small {}
  set large {}
  foreach part $parts {
    if {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 3}]] < $::clock_top_region_least} {
      lappend small $part
    } else {
      lappend large $part
    }
  }
  foreach part $small {
    lassign [part_centre $part] x y
    set best 0
    set best_span ""
    set index 0
    foreach other $large {
      lassign [part_centre $other] ox oy
      set span [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best_span eq "" || $span < $best_span} {
        set best_span $span
        set best $index
      }
      incr index
    }
    lset large $best [concat [lindex $large $best] $part]
  }
  return $large
}

# Regions of a net's loads, each as {sinks x y weight} with its weighted
# centre in dbu
proc load_regions {net size weight} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sinks {}
  foreach iterm [input_loads $net] {
    if {![[$iterm getInst] isDoNotTouch]} {
      lappend sinks [list $iterm {*}[inst_xy [$iterm getInst]] [sink_weight $iterm]]
    }
  }
  set regions {}
  foreach part [merge_small_parts [split_weighted $sinks [expr {round($size * $dbu)}] $weight]] {
    set total [tcl::mathop::+ {*}[lmap sink $part {lindex $sink 3}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $part {expr {[lindex $sink 1] * [lindex $sink 3]}}]] / double($total))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $part {expr {[lindex $sink 2] * [lindex $sink 3]}}]] / double($total))}]
    lappend regions [list $part $x $y $total]
  }
  return $regions
}

# A region's tap at its centre, fed from a net, driving the region's loads
proc region_tap {region master source name} {
  set block [ord::get_db_block]
  lassign $region part x y
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$tap findITerm A] connect $source
  [output_iterm $tap] connect $net
  foreach sink $part {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  lappend ::hand_clock_cells $tap
  return $tap
}

# -----------------------------------------------------------------------------
# Levels above the taps
# -----------------------------------------------------------------------------
# Clock inverters along the way from a net's driver at (x0, y0) to a point
# (um), one every stage, first across then along; the last one drives the
# point, or the cell standing there where short is 1. Returns {net
# inversions}.
proc inverter_way {net parity x0 y0 x1 y1 stage master prefix {short 0}} {
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($span / $stage)))}]
  set across [expr {abs($y1 - $y0)}]
  for {set i 1} {$i <= $count - $short} {incr i} {
    set way [expr {$span * $i / double($count)}]
    if {$way <= $across} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $way : -$way)}]
    } else {
      set y $y1
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($way - $across)}]
    }
    set net [[output_iterm [clock_cell_at $master "${prefix}_$i" $x $y $net]] getNet]
    incr parity
  }
  list $net $parity
}

# Clock inverters in a straight line from a point (um), evenly at most a
# stage apart, the first at the point. Each drives the next and a clock buffer beside
# it, whose small input keeps the branches' load off the spine. Returns the
# nodes as {net x y inversions}, the buffers' nets.
proc build_spine {net parity x0 y0 dx dy length stage master prefix {first 1}} {
  set nodes {}
  set count [expr {int(ceil($length / $stage)) + 1}]
  set pitch [expr {$count > 1 ? $length / ($count - 1) : 0.0}]
  for {set i 0} {$i < $count} {incr i} {
    set way [expr {$i * $pitch}]
    set x [expr {$x0 + $dx * $way}]
    set y [expr {$y0 + $dy * $way}]
    # A spine that starts on the end of a way has its first inverter there
    if {$i > 0 || $first} {
      set net [[output_iterm [clock_cell_at $master "${prefix}_$i" $x $y $net]] getNet]
      incr parity
    }
    set node [[output_iterm [clock_cell_at $::clock_top_node_buffer "${prefix}_node_$i" $x $y $net]] getNet]
    lappend nodes [list $node $x $y $parity]
  }
  return $nodes
}

# A clock buffer driving more loads than the fanout gets copies beside it,
# fed from the same net, each driving a group of loads nearest together
proc split_fanout {cell fanout} {
  set block [ord::get_db_block]
  set net [[output_iterm $cell] getNet]
  set sinks [lmap iterm [input_loads $net] {list $iterm {*}[inst_xy [$iterm getInst]]}]
  if {[llength $sinks] <= $fanout} {
    return 0
  }
  # At most the copies asked for; the loads share them
  set share [expr {max($fanout, int(ceil([llength $sinks] / double($::clock_top_node_copies + 1))))}]
  set parts [split_by_region $sinks [expr {1 << 40}] $share]
  set copies 0
  foreach part [lrange $parts 1 end] {
    set name "[$cell getName]_[incr copies]"
    set copy [odb::dbInst_create $block [$cell getMaster] $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$cell findITerm A] getNet]
    [output_iterm $copy] connect $copy_net
    foreach sink $part {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $copy_net
    }
    $copy setLocation {*}[$cell getLocation]
    $copy setPlacementStatus PLACED
    lappend ::hand_clock_cells $copy
  }
  return $copies
}

# Regions as {sinks x y weight} (dbu) along a spine from (x, y) um in the
# direction (dx, dy): each hangs on the nearest spine node. Regions that lie
# further than the lateral reach to either side of the spine take a rib of
# their own, a spine across this one that starts at their mean place along
# it, and the others get their taps from the node.
proc build_fishbone {net parity x y dx dy regions prefix {ribs 1} {first 1}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stage $::clock_top_stage
  set along {}
  set reach 0.0
  foreach region $regions {
    lassign $region part rx ry
    set a [expr {($rx / double($dbu) - $x) * $dx + ($ry / double($dbu) - $y) * $dy}]
    set reach [expr {max($reach, $a)}]
    lappend along $a
  }
  # Each node serves the regions within half a stage of it along the spine
  set length [expr {max(0.0, $reach - $stage / 2.0)}]
  set nodes [build_spine $net $parity $x $y $dx $dy $length $stage $::clock_top_inverter ${prefix} $first]
  set hung {}
  set pitch [expr {[llength $nodes] > 1 ? $length / ([llength $nodes] - 1) : $stage}]
  foreach region $regions a $along {
    set index [expr {max(0, min([llength $nodes] - 1, int(round($a / $pitch))))}]
    dict lappend hung $index $region
  }
  dict for {index part} $hung {
    lassign [lindex $nodes $index] node nx ny node_parity
    set sides {}
    foreach region $part {
      lassign $region sinks rx ry
      set across [expr {($rx / double($dbu) - $nx) * $dy + ($ry / double($dbu) - $ny) * $dx}]
      set side [expr {!$ribs || abs($across) <= $::clock_top_lateral ? "near" : ($across > 0 ? "plus" : "minus")}]
      dict lappend sides $side $region
    }
    set count 0
    dict for {side group} $sides {
      if {$side eq "near"} {
        foreach region $group {
          lassign $region sinks rx ry
          lassign [inverter_way $node $node_parity $nx $ny [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}] \
            $stage $::clock_top_inverter ${prefix}_${index}_tap_[incr count] 1] end inversions
          set master [expr {$inversions % 2 ? $::clock_top_inverter : $::clock_top_buffer}]
          lappend ::clock_top_taps [region_tap $region $master $end ${::clock_top_clock}_region_[incr ::clock_top_count]]
        }
        continue
      }
      # The rib starts beside the node at the group's mean place along
      # the spine, and runs across it.
      set mean [mean [lmap region $group {expr {([lindex $region 1] / double($dbu) - $nx) * $dx + ([lindex $region 2] / double($dbu) - $ny) * $dy}}]]
      set sx [expr {$nx + $dx * $mean}]
      set sy [expr {$ny + $dy * $mean}]
      set start $node
      set start_parity $node_parity
      set first 1
      if {abs($mean) > $stage / 4.0} {
        lassign [inverter_way $node $node_parity $nx $ny $sx $sy $stage $::clock_top_inverter \
          ${prefix}_${index}_${side}_way] start start_parity
        set first 0
      }
      set sign [expr {$side eq "plus" ? 1 : -1}]
      build_fishbone $start $start_parity $sx $sy [expr {$sign * $dy}] [expr {$sign * $dx}] $group \
        ${prefix}_${index}_${side} 0 $first
    }
  }
}

# -----------------------------------------------------------------------------
# Leaves
# -----------------------------------------------------------------------------
# A net's loads in clusters of at most count pins within size um, each
# driven by a clock buffer at its centre. Gate clock pins and register
# clock pins take clusters of their own, since the gate's delay comes in
# front of its registers and the register clusters are trimmed apart.
proc build_leaves {net size count master prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[llength [input_loads $net]] <= $count} {
    return {}
  }
  set kinds {}
  foreach iterm [input_loads $net] {
    if {[[$iterm getInst] isDoNotTouch]} continue
    dict lappend kinds [expr {[is_clock_gate [$iterm getInst]] ? "gate" : "register"}] \
      [list $iterm {*}[inst_xy [$iterm getInst]]]
  }
  set leaves {}
  dict for {kind sinks} $kinds {
    foreach part [split_by_region $sinks [expr {round($size * $dbu)}] $count] {
      set x [expr {round([mean [lmap sink $part {lindex $sink 1}]])}]
      set y [expr {round([mean [lmap sink $part {lindex $sink 2}]])}]
      set name "${prefix}_[expr {[llength $leaves] + 1}]"
      set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set leaf_net [odb::dbNet_create $block "${name}_net"]
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect $net
      [output_iterm $leaf] connect $leaf_net
      foreach sink $part {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $leaf_net
      }
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      lappend ::hand_clock_cells $leaf
      lappend leaves $leaf
      feed_far_leaf $leaf $name
    }
  }
  # A driver with more leaves than the fanout gets a level of buffers
  # over them, clustered the same way over twice the size.
  if {[llength $leaves] > $::clock_top_fanout_leaves} {
    set upper [build_leaves $net [expr {2 * $size}] $::clock_top_fanout_leaves $master ${prefix}_upper]
    set leaves [concat $leaves $upper]
  }
  return $leaves
}

# A leaf further from its net's driver than the leaf reach is fed through
# clock buffers every trunk stage, so that the other leaves' edge stays
# sharp. A gate of a scheduled group can drive registers on both sides of
# the die.
proc feed_far_leaf {leaf name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [[$leaf findITerm A] getNet]
  set driver [driver_of $net]
  if {$driver eq ""} return
  lassign [inst_xy $driver] x0 y0
  lassign [inst_xy $leaf] x1 y1
  set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$span <= $::clock_top_leaf_reach} return
  set count [expr {int(ceil($span / $::trunk_stage))}]
  set source $net
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {($x0 + ($x1 - $x0) * $i / double($count)) / $dbu}]
    set y [expr {($y0 + ($y1 - $y0) * $i / double($count)) / $dbu}]
    set source [[output_iterm [clock_cell_at $::trunk_master ${name}_way_$i $x $y $source]] getNet]
  }
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $source
}

# -----------------------------------------------------------------------------
# Top level of a clock
# -----------------------------------------------------------------------------
# The test clock mux stands beside the port's pin, and the top level runs
# from it to a tap at the centre of each region's registers, with leaves
# below the taps and below the gates that drive many registers. Returns the
# taps' nets.
proc build_clock_top {clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mux [port_mux $clock]
  place_beside_pin $mux $clock $::mux_pin_distance
  set kept [$mux isDoNotTouch]
  $mux setDoNotTouch 0
  $mux swapMaster [[ord::get_db] findMaster $::root_mux_master]
  $mux setDoNotTouch $kept
  lappend ::hand_clock_cells $mux
  set root [[output_iterm $mux] getNet]

  set regions [load_regions $root $::clock_top_region_size $::clock_top_region_weight]
  set ::clock_top_clock $clock
  set ::clock_top_count 0

  # Spine along the axis away from the pin's die edge
  lassign [inst_xy $mux] mx my
  set die [$block getDieArea]
  set nearest ""
  foreach {gap axis} [list [expr {$mx - [$die xMin]}] {1 0} [expr {[$die xMax] - $mx}] {-1 0} \
                           [expr {$my - [$die yMin]}] {0 1} [expr {[$die yMax] - $my}] {0 -1}] {
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
      lassign $axis dx dy
    }
  }
  build_fishbone $root 0 [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}] $dx $dy $regions ${clock}_spine

  # Spine and rib nodes drive at most the fanout
  set copies 0
  foreach cell $::hand_clock_cells {
    if {[string match ${clock}_spine*node* [$cell getName]]} {
      incr copies [split_fanout $cell $::clock_top_fanout]
    }
  }
  puts "$clock: $copies node buffers added for fanout"

  # Taps added later hang on the node buffers' nets, never on a spine
  # inverter's, whose load would delay every node after it.
  foreach cell $::hand_clock_cells {
    if {[string match ${clock}_spine* [$cell getName]] && [[$cell getMaster] getName] eq $::clock_top_inverter} {
      lappend ::clock_top_closed_nets [[output_iterm $cell] getNet]
    }
  }

  set nets {}
  foreach tap $::clock_top_taps {
    lassign [inst_xy $tap] x y
    set net [[output_iterm $tap] getNet]
    lappend nets $net
    build_leaves $net $::clock_top_leaf_size $::clock_top_leaf_pins $::clock_top_leaf_master [$tap getName]_leaf
    puts [format "%s: %4d registers at (%.0f, %.0f), %s" [$tap getName] [llength [registers_below $net]] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[$tap getMaster] getName]]
  }
  puts [format "%s: %d taps" $clock [llength $nets]]

  # Gates that drive more registers than a leaf holds get leaves too
  set gated 0
  set above [ungated_nets $clock]
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] || [[$inst findITerm CLK] getNet] ni $above} continue
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL" || [llength [input_loads $net]] <= $::clock_top_gate_loads} continue
    incr gated [llength [build_leaves $net $::clock_top_gate_leaf_size $::clock_top_leaf_pins $::clock_top_leaf_master \
      [$inst getName]_leaf]]
  }
  puts "$clock: $gated leaves below gates"
  return $nets
}

# Nets that the tree builder builds on beside a designed top level: the
# output nets of the other clocks' gates that drive more than a few pins,
# and the root net of each other clock, behind its test clock mux where it
# has one
proc tree_nets {designed} {
  set block [ord::get_db_block]
  set nets {}
  set above {}
  foreach clock $designed {
    set above [concat $above [ungated_nets $clock]]
  }
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && [[$inst findITerm CLK] getNet] ni $above} {
      set net [[output_iterm $inst] getNet]
      if {$net ne "NULL" && [llength [input_loads $net]] > $::clock_top_gate_loads} {
        lappend nets $net
      }
    }
  }
  foreach clock $::tree_clocks {
    if {$clock in $designed} continue
    set net [[$block findBTerm $clock] getNet]
    set loads [input_loads $net]
    if {[llength $loads] == 1 && [string match *mux2* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
    }
    lappend nets $net
  }
  lmap net [lsort -unique $nets] {$net getName}
}

# -----------------------------------------------------------------------------
# Scheduled groups
# -----------------------------------------------------------------------------
# A group's gate is fed from the test clock mux's net through a clock buffer
# beside the mux and an even number of clock inverters on the way to the
# gate: the designed tree's nets near a gate in the plaza arrive too late
# for a group a nanosecond ahead of the mean. Returns the buffer, which is
# sized and padded to the group's aim.
proc feed_gate_early {gate root name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [inst_xy [driver_of $root]] x0 y0
  lassign [inst_xy $gate] x1 y1
  set first [clock_cell_at $::trunk_master ${name}_0 [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] $root]
  set source [[output_iterm $first] getNet]
  # An even number of inverters, the way split evenly
  set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set count [expr {2 * max(1, int(ceil($span / (2.0 * $::trunk_stage))))}]
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {($x0 + ($x1 - $x0) * $i / double($count + 1)) / $dbu}]
    set y [expr {($y0 + ($y1 - $y0) * $i / double($count + 1)) / $dbu}]
    set source [[output_iterm [clock_cell_at $::clock_top_inverter ${name}_$i $x $y $source]] getNet]
  }
  move_clock_pin [$gate findITerm CLK] $source
  return $first
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
# Each tap whose registers' mean comes more than the tolerance before the
# aim gets clock buffers in front of it. Returns the number of buffers.
proc balance_taps {taps corner} {
  set means {}
  foreach tap $taps {
    set pins [registers_below [[output_iterm $tap] getNet]]
    dict set means $tap [known_mean $pins $corner]
  }
  # The latest taps are fed earlier by the late-leaf step, so the aim is
  # the tap mean at the given share of the taps, not the latest.
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {min([llength $sorted] - 1, int($::clock_top_balance_share * [llength $sorted]))}]]
  set padded 0
  foreach tap $taps {
    set pins [registers_below [[output_iterm $tap] getNet]]
    if {[known_mean $pins $corner] > $target - $::clock_top_tolerance} continue
    set kept [pad_clock_pin [$tap findITerm A] "[$tap getName]_pad" \
      [list tap_error $pins $target $corner] $::clock_top_pad_limit]
    incr padded [llength $kept]
  }
  return $padded
}

proc tap_error {pins target corner} {
  expr {[known_mean $pins $corner] - $target}
}

proc known_mean {pins corner} {
  mean [lsearch -all -inline -not [lmap pin $pins {pin_latency $pin $corner}] {}]
}
