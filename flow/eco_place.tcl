# =============================================================================
# eco_place.tcl    Functional ECO, step 4: the netlist change on the base
#                  layout, new cells placed beside their connections, new
#                  registers on existing clock nets and in the scan chains
# =============================================================================

source flow/settings.tcl
source flow/clock_settings.tcl
source flow/eco_settings.tcl
set stage_input $::env(ECO_BASE_ODB)
set clock_tree_built 1
source flow/read_corners.tcl
source flow/clock_procs.tcl
source flow/clock_report.tcl

set change_file  $::env(ECO_CHANGE)
set chain_report $::env(ECO_BASE_CHAINS)
set db [ord::get_db]

# -----------------------------------------------------------------------------
# The change
# -----------------------------------------------------------------------------
# Nets of the change that the base lacks are made: the change's own nets,
# and the output nets of new registers, which keep the reference's names.
proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    incr ::new_nets
  }
  return $net
}
set new_nets 0

proc connect_pin {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_place: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  $iterm connect [eco_net $net_name]
  lappend ::touched_nets $net_name
}

set new_insts {}
set new_registers {}
set touched_nets {}
set removed 0
set reconnected 0
set clock_like [dict create]

set channel [open $change_file]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  set words [split [string trim $line] " "]
  set kind [lindex $words 0]
  switch -- $kind {
    register -
    add {
      lassign $words kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco_place: no master $master_name"
      }
      if {[$block findInst $name] ne "NULL"} {
        error "eco_place: $name is in the base already"
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach word [lrange $words 3 end] {
        lassign [split $word =] pin net_name
        if {$pin eq "clock_like"} {
          dict set clock_like $name $net_name
        } else {
          connect_pin $inst $pin $net_name
        }
      }
      lappend new_insts $inst
      if {$kind eq "register"} {
        lappend new_registers $inst
      }
    }
    connect {
      lassign $words kind inst_name pin net_name was
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco_place: no instance $inst_name"
      }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      set was_name [lindex [split $was =] 1]
      if {$old eq "NULL" || [$old getName] ne $was_name} {
        error "eco_place: $inst_name/$pin is not on $was_name"
      }
      lappend touched_nets [$old getName]
      # A held cell, such as a lockup latch that the scan path is joined
      # to across a removed register, stays held
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      connect_pin $inst $pin $net_name
      $inst setDoNotTouch $held
      incr reconnected
    }
    remove {
      lassign $words kind inst_name master_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        error "eco_place: no $master_name $inst_name to remove"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend touched_nets [$net getName]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "eco_place: unparsed line: $line"
    }
  }
}

# Clock pins: each new register takes an existing leaf net of its clock,
# so that the tree is not rebuilt. The leaves of a clock are those below the
# same gate, or the same root, as the register that the change names, at
# the same polarity; the register takes the leaf nearest to its data and
# stands among that leaf's registers.
proc clock_cell {inst} {
  string match $::clock_cell_pattern [[$inst getMaster] getName]
}

proc inverts {inst} {
  string match *clkinv* [[$inst getMaster] getName]
}

# The net above the tree cells that feed a leaf, and the leaf's polarity
proc leaf_source {net} {
  set parity 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![clock_cell $driver]} {
      return [list $net $parity]
    }
    if {[inverts $driver]} {
      set parity [expr {1 - $parity}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Leaf nets below a source at a polarity: nets with register clock pins
proc leaves_below {source parity} {
  set leaves {}
  set queue [list [list $source 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_cell $inst]} {
        set output [output_iterm $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {[inverts $inst] ? 1 - $level : $level}]]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate $inst]} {
        incr registers
      }
    }
    if {$registers && $level == $parity} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [inst_xy [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  list [mean $xs] [mean $ys]
}

set clock_leaves [dict create]
foreach inst $new_registers {
  set sibling [$block findInst [dict get $clock_like [$inst getName]]]
  if {$sibling eq "NULL"} {
    error "eco_place: no register [dict get $clock_like [$inst getName]] for the clock of [$inst getName]"
  }
  set key [lrange [leaf_source [[$sibling findITerm CLK] getNet]] 0 1]
  if {![dict exists $clock_leaves $key]} {
    dict set clock_leaves $key [leaves_below {*}$key]
  }
}

# Supplies
global_connect

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------
# Each new cell starts at the mean place of the existing cells on its nets,
# clock, reset and other nets of many pins aside; cells that meet only new
# cells follow those in a few passes.
set spread_limit 16
proc pin_neighbours {inst limit} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {CLK SCE}} continue
    if {[llength [$net getITerms]] > $limit} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [dict exists $::unplaced [$other_inst getName]]} continue
      lappend places [inst_xy $other_inst]
    }
  }
  return $places
}

set unplaced [dict create]
foreach inst $new_insts {
  dict set unplaced [$inst getName] 1
}
# Cells on wide nets alone take those nets' mean place in the last passes.
for {set pass 0} {$pass < 8 && [dict size $unplaced]} {incr pass} {
  set limit [expr {$pass < 4 ? $spread_limit : 1000000}]
  foreach inst $new_insts {
    if {![dict exists $unplaced [$inst getName]]} continue
    set places [pin_neighbours $inst $limit]
    if {![llength $places]} continue
    set x [mean [lmap p $places {lindex $p 0}]]
    set y [mean [lmap p $places {lindex $p 1}]]
    $inst setLocation [expr {int(round($x))}] [expr {int(round($y))}]
    $inst setPlacementStatus PLACED
    dict unset unplaced [$inst getName]
  }
}
if {[dict size $unplaced]} {
  error "eco_place: no place found for [dict keys $unplaced]"
}

set clock_report {}
set leaf_taken [dict create]
foreach inst $new_registers {
  set sibling [$block findInst [dict get $clock_like [$inst getName]]]
  set key [lrange [leaf_source [[$sibling findITerm CLK] getNet]] 0 1]
  lassign [inst_xy $inst] x y
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $clock_leaves $key] {
    if {[dict exists $leaf_taken [$leaf getName]] &&
        [dict get $leaf_taken [$leaf getName]] >= $eco_leaf_new_registers} continue
    lassign [leaf_centre $leaf] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
      set best_place [list $lx $ly]
    }
  }
  if {$best eq ""} {
    error "eco_place: no clock leaf with room for [$inst getName]"
  }
  dict incr leaf_taken [$best getName]
  [$inst findITerm CLK] connect $best
  lappend touched_nets [$best getName]
  $inst setLocation [expr {int([lindex $best_place 0])}] [expr {int([lindex $best_place 1])}]
  lappend clock_report [format "clock: %s on %s (%d leaves of its clock), %.1f um from its data's mean place" \
    [$inst getName] [$best getName] [llength [dict get $clock_leaves $key]] [expr {$best_distance / double($dbu)}]]
}

# Legalization: fill is taken out, every base cell is locked, so that only
# new cells move, and the rows are filled again.
remove_fillers
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} continue
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
set targets [dict create]
foreach inst $new_insts {
  dict set targets [$inst getName] [inst_xy $inst]
}
set before [dict create]
foreach inst $held {
  dict set before [$inst getName] [$inst getLocation]
}
# At their connections' mean places the new cells heap up in the allocator's
# corner of the plaza; the placer spreads them among the locked base cells
# to the plaza's fill, and leaves the netlist as it is.
# New registers stay among their leaf's registers while the others spread.
foreach inst $new_registers {
  $inst setPlacementStatus LOCKED
}
global_placement -incremental -density $eco_place_density -keep_resize_below_overflow 0 -skip_routability
foreach inst $new_registers {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $held {
  if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
    incr moved
    puts "eco_place: moved [$inst getName]"
  }
}
set displacements {}
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] x0 y0
  lassign [inst_xy $inst] x1 y1
  lappend displacements [list [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}] [$inst getName]]
}
set displacements [lsort -real -decreasing -index 0 $displacements]
set legal_mean [mean [lmap d $displacements {lindex $d 0}]]
check_placement -verbose

# -----------------------------------------------------------------------------
# Scan: each new register joins a chain ahead of a register of its own
# tree, so the chain's lockup latches stay where they are: a latch that fed
# that register feeds the new one.
# -----------------------------------------------------------------------------
# Chains as the base's stitching report lists them
set chains [dict create]
set chain_trees [dict create]
set chain_lockups [dict create]
set current ""
set channel [open $chain_report]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+)\s+registers\s+\d+\s+trees\s+(.*?)\s+lockups\s+(.*)$} $line -> index trees lockups]} {
    dict set chain_trees $index $trees
    dict set chain_lockups $index $lockups
    dict set chains $index {}
  } elseif {[regexp {^chain (\d+)$} $line -> index]} {
    set current $index
  } elseif {$current ne "" && [regexp {^  (\S+)$} $line -> member]} {
    # the report prints names without the database's escapes; registers
    # that the change removed leave their chains
    set member [string map {[ \\[ ] \\]} $member]
    if {[$block findInst $member] ne "NULL"} {
      dict lappend chains $current $member
    }
  }
}
close $channel

set chain_of [dict create]
dict for {index members} $chains {
  foreach member $members {
    dict set chain_of $member $index
  }
}

proc chain_registers {members} {
  llength [lsearch -all -inline -not -glob $members scan_lockup_*]
}

# The tree of each chained register: a chain passes from one tree to the
# next at each lockup latch, in the order its report lists the trees.
set tree_of [dict create]
dict for {index members} $chains {
  set trees [dict get $chain_trees $index]
  set segment 0
  foreach member $members {
    if {[string match scan_lockup_* $member]} {
      incr segment
    } else {
      dict set tree_of $member [lindex $trees $segment]
    }
  }
}

# The specification keeps the chains within one register of each other, so
# each new register joins the shortest chain, ahead of that chain's nearest
# register of its own tree (the tree of the register whose clock it takes).
# Registers whose tree fewer chains hold go first, so that the chains free
# to take the others even out what those had to add.
set ordered {}
foreach inst $new_registers {
  set tree [dict get $tree_of [dict get $clock_like [$inst getName]]]
  set holders 0
  dict for {index trees} $chain_trees {
    if {$tree in $trees} {
      incr holders
    }
  }
  lappend ordered [list $holders [$inst getName] $inst]
}
set stitched {}
foreach item [lsort -integer -index 0 [lsort -index 1 $ordered]] {
  set inst [lindex $item 2]
  set tree [dict get $tree_of [dict get $clock_like [$inst getName]]]
  lassign [inst_xy $inst] x y
  set lengths {}
  dict for {index members} $chains {
    lappend lengths [list [chain_registers $members] $index]
  }
  set best ""
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $lengths]] {
    set index [lindex $item 1]
    set best_distance 1e18
    foreach member [dict get $chains $index] {
      if {![dict exists $tree_of $member] || [dict get $tree_of $member] ne $tree} continue
      set other [$block findInst $member]
      lassign [inst_xy $other] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "eco_place: no chain holds a register of the tree $tree for [$inst getName]"
  }
  set index [dict get $chain_of [$best getName]]
  set scan_in [[$best findITerm SCD] getNet]
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "eco_[$inst getName]_Q"]
    [$inst findITerm Q] connect $q_net
  }
  [$inst findITerm SCD] connect $scan_in
  # scan_en from the net of the nearest register on the same clock leaf,
  # since the chain neighbour may stand far off in a far chain
  set sce_net [[$best findITerm SCE] getNet]
  set sce_distance 1e18
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [$other findITerm SCE] eq "NULL" || [[$other findITerm SCE] getNet] eq "NULL"} continue
    lassign [inst_xy $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $sce_distance} {
      set sce_distance $distance
      set sce_net [[$other findITerm SCE] getNet]
    }
  }
  [$inst findITerm SCE] connect $sce_net
  [$best findITerm SCD] disconnect
  [$best findITerm SCD] connect $q_net
  lappend touched_nets [$scan_in getName] [$q_net getName] [$sce_net getName]
  set members [dict get $chains $index]
  set position [lsearch -exact $members [$best getName]]
  dict set chains $index [linsert $members $position [$inst getName]]
  dict set chain_of [$inst getName] $index
  dict set tree_of [$inst getName] $tree
  lappend stitched [list [$inst getName] $index [$best getName] $best_distance]
}

# Chain report of the ECO layout, in the stitching report's form
set channel [open $report_dir/scan_chains.rpt w]
dict for {index members} $chains {
  puts $channel [format "chain %d  registers %5d  trees %-24s lockups %s" $index [chain_registers $members] \
    [dict get $chain_trees $index] [dict get $chain_lockups $index]]
}
puts $channel ""
dict for {index members} $chains {
  puts $channel "chain $index"
  foreach member $members {
    puts $channel "  [string map {\\[ [ \\] ]} $member]"
  }
}
close $channel

set channel [open $report_dir/9_eco_place.rpt w]
puts $channel "eco_place: [llength $new_insts] cells added ([llength $new_registers] registers), $removed removed,\
  $reconnected pins reconnected, $moved base cells moved by legalization"
puts $channel [format "placement: new cells %.1f um from their connections' mean places on average, at most %.1f um (%s)" \
  $legal_mean {*}[lindex $displacements 0]]
foreach line $clock_report {
  puts $channel $line
}
foreach item $stitched {
  lassign $item name index before distance
  puts $channel [format "scan: %s into chain %d ahead of %s, %.1f um away" $name $index $before [expr {$distance / double($dbu)}]]
}
set base_chain_lengths [exec sed -n -E {s/^chain ([0-9]+) +registers +([0-9]+).*/\1 \2/p} $chain_report]
dict for {index members} $chains {
  puts $channel [format "chain %d: %d registers before, %d after" $index [dict get $base_chain_lengths $index] \
    [chain_registers $members]]
}
close $channel
puts [exec cat $report_dir/9_eco_place.rpt]

filler_placement $fill_masters
global_connect
check_placement -verbose

# Nets for the incremental routes of the next step
set channel [open $build_dir/9_eco_place.nets w]
foreach name [lsort -unique $touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel

write_db  $build_dir/9_eco_place.odb
write_def $build_dir/9_eco_place.def
