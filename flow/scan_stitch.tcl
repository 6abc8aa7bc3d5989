# =============================================================================
# scan_stitch.tcl    Stitch the scan chains by placed location
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count  8
set clock_order  {clk_core clk_adc hclk}
set async_inputs {rst_core_n rst_adc_n hresetn}
set lockup_cell  sky130_fd_sc_hd__dlxtn_1

# First stages of the synchronizer wrappers, by register name
set first_stage_pattern {_sync\.stage1}

# -----------------------------------------------------------------------------
# Netlist tracing
# -----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return [list none {}]
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc is_register {master} {
  return [regexp {^sky130_fd_sc_hd__(s?e?df|dl[rx])} $master]
}

proc is_clock_gate {master} {
  return [regexp {^sky130_fd_sc_hd__s?dlclkp} $master]
}

proc is_buffer {master} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} $master]
}

# Input ports behind a clock net. Test muxes and clock gates are walked
# through, so scan_clk and test_mode show up beside the functional clock.
proc clock_ports {net} {
  global clock_ports_seen
  set name [$net getName]
  if {[info exists clock_ports_seen($name)]} {
    return $clock_ports_seen($name)
  }
  set clock_ports_seen($name) {}
  lassign [net_driver $net] kind driver
  set found {}
  if {$kind eq "port"} {
    set found [list $driver]
  } elseif {$kind eq "inst"} {
    set master [master_of $driver]
    set inst [$driver getInst]
    if {[is_clock_gate $master]} {
      set found [clock_ports [[$inst findITerm CLK] getNet]]
    } elseif {![is_register $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend found {*}[clock_ports [$iterm getNet]]
        }
      }
    }
  }
  set clock_ports_seen($name) [lsort -unique $found]
  return $clock_ports_seen($name)
}

# Source of a data net through buffers alone: {register inst}, {port name},
# {constant {}} or {logic {}}.
proc data_source {net} {
  while {1} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list port $driver]
    }
    if {$kind eq "none" || [$net getSigType] in {POWER GROUND}} {
      return [list constant {}]
    }
    set master [master_of $driver]
    if {[regexp {__conb_} $master]} {
      return [list constant {}]
    }
    if {[is_register $master]} {
      return [list register [$driver getInst]]
    }
    if {![is_buffer $master]} {
      return [list logic {}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list constant {}]
    }
  }
}

# Register loads of a net through buffers alone, functional pins only.
proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [master_of $iterm]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $master]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[data_loads [$out getNet]]
        }
      }
    } elseif {$pin in {SCD SCE}} {
      continue
    } else {
      lappend loads [list [$iterm getInst] $pin]
    }
  }
  return $loads
}

# A new cell joins the placement group of the cell it sits on, so that
# legalization keeps it inside that cell's region.
proc join_group {inst neighbour} {
  set group [$neighbour getGroup]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

proc hilbert_index {order x y} {
  set n [expr {1 << $order}]
  set d 0
  for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

# -----------------------------------------------------------------------------
# Scan registers by clock tree
# -----------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    set ports [clock_ports [[$inst findITerm CLK] getNet]]
    set tree {}
    foreach port $ports {
      if {$port in $clock_order} {
        lappend tree $port
      }
    }
    if {[llength $tree] != 1} {
      error "scan_stitch: [$inst getName] is clocked from {$ports}"
    }
    set tree_of([$inst getName]) $tree
    lappend registers $inst
  }
}
set register_count [llength $registers]
puts "scan_stitch: $register_count scan registers"

# -----------------------------------------------------------------------------
# Synchronizer stages
# -----------------------------------------------------------------------------

# A first stage is a synchronizer wrapper's stage1, or any register that
# takes a register of another tree, an asynchronous input or a constant under
# a reset straight into D. It and the stages that follow it stay together in
# chain order, so that each stage feeds only the next one and no chain ends
# on a first stage.
set first_stages {}
foreach inst $registers {
  set name [$inst getName]
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  set first 0
  if {$kind eq "register" && [info exists tree_of([$source getName])]} {
    set first [expr {$tree_of([$source getName]) ne $tree_of($name)}]
  } elseif {$kind eq "port"} {
    set first [expr {$source in $async_inputs}]
  } elseif {$kind eq "constant"} {
    set first [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
  }
  if {[regexp $first_stage_pattern $name]} {
    set first 1
  }
  set is_first($name) $first
  if {$first} {
    lappend first_stages $inst
  }
}

set in_group {}
foreach inst $first_stages {
  set group [list $inst]
  set stage $inst
  while {1} {
    set q [[$stage findITerm Q] getNet]
    if {$q eq "NULL"} {
      break
    }
    set loads [data_loads $q]
    if {[llength $loads] != 1} {
      break
    }
    lassign [lindex $loads 0] next pin
    set next_name [$next getName]
    if {$pin ne "D" || ![info exists tree_of($next_name)] || [dict exists $in_group $next_name]} {
      break
    }
    if {$tree_of($next_name) ne $tree_of([$inst getName]) || $is_first($next_name)} {
      break
    }
    lappend group $next
    set stage $next
  }
  foreach member $group {
    dict set in_group [$member getName] [$inst getName]
  }
  set group_of([$inst getName]) $group
}
puts "scan_stitch: [llength $first_stages] synchronizer first stages"

# -----------------------------------------------------------------------------
# Order by tree, then along a Hilbert curve over the core
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set span [expr {max([$core dx], [$core dy])}]
set order 10
set grid [expr {(1 << $order) - 1}]

set units {}
foreach inst $registers {
  set name [$inst getName]
  if {[dict exists $in_group $name] && [dict get $in_group $name] ne $name} {
    continue
  }
  if {[info exists group_of($name)]} {
    set members $group_of($name)
  } else {
    set members [list $inst]
  }
  lassign [$inst getLocation] x y
  set hx [expr {min($grid, max(0, int(double($x - $core_x) / $span * $grid)))}]
  set hy [expr {min($grid, max(0, int(double($y - $core_y) / $span * $grid)))}]
  set rank [lsearch -exact $clock_order $tree_of($name)]
  set endable [expr {!$is_first([[lindex $members end] getName])}]
  lappend units [list $rank [hilbert_index $order $hx $hy] $members $endable]
}
set units [lsort -integer -index 0 [lsort -integer -index 1 $units]]

# -----------------------------------------------------------------------------
# Cut into balanced chains
# -----------------------------------------------------------------------------

# Each chain takes the next unit in curve order that fits. A unit that would
# fill the chain must end on a register that may close a chain, and a short
# look-ahead finds one without losing the order.
set base [expr {$register_count / $chain_count}]
set extra [expr {$register_count % $chain_count}]
set pending $units
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set target [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members {}
  while {[llength $members] < $target} {
    set room [expr {$target - [llength $members]}]
    set pick -1
    set limit [expr {min([llength $pending], 256)}]
    for {set i 0} {$i < $limit} {incr i} {
      lassign [lindex $pending $i] rank index unit_members endable
      set size [llength $unit_members]
      if {$size < $room || ($size == $room && $endable)} {
        set pick $i
        break
      }
    }
    if {$pick < 0} {
      error "scan_stitch: chain $chain cannot be closed on a legal register"
    }
    lappend members {*}[lindex $pending $pick 2]
    set pending [lreplace $pending $pick $pick]
  }
  lappend chains $members
}

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# The RTL drives scan_out[i] from test_mode AND scan_in[i]. The chain goes in
# between: scan_in[i] feeds the first SCD, and the last Q takes the place of
# scan_in[i] at the gate.
proc through_buffers_up {net} {
  while {1} {
    lassign [net_driver $net] kind driver
    if {$kind ne "inst" || ![is_buffer [master_of $driver]]} {
      return [list $kind $driver $net]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return [$bterm getNet]
}

proc chain_ends {block chain} {
  lassign [through_buffers_up [port_net $block "scan_out\[$chain\]"]] kind gate_out
  if {$kind ne "inst"} {
    error "scan_stitch: scan_out\[$chain\] is not driven by a gate"
  }
  set in_net [port_net $block "scan_in\[$chain\]"]
  foreach iterm [[$gate_out getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [through_buffers_up [$iterm getNet]] kind source source_net
    if {$kind eq "port" && $source_net eq $in_net} {
      return [list $iterm [$iterm getNet]]
    }
  }
  error "scan_stitch: scan_out\[$chain\] gate does not read scan_in\[$chain\]"
}

proc q_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# -----------------------------------------------------------------------------
# Stitching with lockup latches
# -----------------------------------------------------------------------------

# A dlxtn latch opens on the low phase of the launching register's clock, so
# the next tree captures the old bit whatever the skew between the trees.
set latch_master [$db findMaster $lockup_cell]
set lockups 0
set chain_index 0
set report {}
foreach members $chains {
  lassign [chain_ends $block $chain_index] tail_pin head_net
  set previous_net $head_net
  set previous {}
  set changes {}
  foreach inst $members {
    set name [$inst getName]
    if {$previous ne "" && $tree_of([$previous getName]) ne $tree_of($name)} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain_index}_$lockups"]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      join_group $latch $previous
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain_index}_${lockups}_q"]
      [$latch findITerm Q] connect $latch_net
      $latch setDoNotTouch 1
      set previous_net $latch_net
      lappend changes "$tree_of([$previous getName])->$tree_of($name)"
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [q_net $block $inst]
    set previous $inst
  }
  $tail_pin disconnect
  $tail_pin connect $previous_net

  set trees {}
  foreach inst $members {
    if {$tree_of([$inst getName]) ni $trees} {
      lappend trees $tree_of([$inst getName])
    }
  }
  set line [format "chain %d  registers %5d  trees %-24s lockups %s" $chain_index [llength $members] $trees [expr {[llength $changes] ? $changes : "none"}]]
  puts "scan_stitch: $line"
  lappend report $line
  incr chain_index
}

# -----------------------------------------------------------------------------
# Scan enable buffer tree
# -----------------------------------------------------------------------------

# Sinks are split by location into groups of at most 24, each driven by a
# buffer on the sink nearest the group's centre, which is never inside a
# macro. The buffers are grouped again until the port drives a handful.
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}

set scan_en_net [port_net $block scan_en]
set items {}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $x $y $iterm]
  }
}
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set level 0
set tree_buffers {}
while {[llength $items] > 16} {
  set groups [split_by_location $items [expr {$level == 0 ? 24 : 16}]]
  set next_items {}
  set group_index 0
  foreach group $groups {
    set name "scan_en_buffer_${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "scan_en_${level}_$group_index"]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group])}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group])}]
    set nearest [lindex [lsort -real -index 0 [lmap item $group {
      list [expr {abs([lindex $item 0] - $mean_x) + abs([lindex $item 1] - $mean_y)}] {*}$item
    }]] 0]
    lassign $nearest distance x y sink
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    join_group $buffer [$sink getInst]
    [$buffer findITerm X] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    set input [$buffer findITerm A]
    $input connect $scan_en_net
    lappend tree_buffers $buffer
    lappend next_items [list $x $y $input]
    incr group_index
  }
  set items $next_items
  incr level
}
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}
puts "scan_stitch: scan_en tree of [llength $tree_buffers] buffers in $level levels"

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# Summary first, then every chain from scan_in to scan_out, lockup latches
# included, for the shift simulation.
puts "scan_stitch: $chain_count chains, $lockups lockup latches"
if {[info exists ::env(REPORT_DIR)]} {
  set file [open $::env(REPORT_DIR)/scan_chains.rpt w]
  puts $file [join $report "\n"]
  set index 0
  foreach members $chains {
    puts $file "\nchain $index"
    foreach inst $members {
      set scan_net [[[$inst findITerm SCD] getNet] getName]
      if {[regexp {^(scan_lockup_\d+_\d+)_q$} $scan_net -> latch]} {
        puts $file "  $latch"
      }
      puts $file "  [string map {\\ {}} [$inst getName]]"
    }
    incr index
  }
  close $file
}
