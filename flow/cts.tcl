# =============================================================================
# cts.tcl    Clock trees, scheduled skew and timing repair
# =============================================================================

source flow/settings.tcl
source flow/clock_settings.tcl
set stage_input 5_detail_place.odb
# The trees are built in the functional mode alone. With scan shift loaded
# the tree builder also balanced the three trees under scan_clk, which made
# clk_core 0.5 ns later and its skew 0.66 ns. Scan shift joins after the
# tree, and its trees are evened out by hand below.
set modes func
source flow/read_corners.tcl
source flow/clock_procs.tcl
source flow/clock_report.tcl

set_placement_padding -masters $tie_master -left 1 -right 1

# -----------------------------------------------------------------------------
# Clock gate copies
# -----------------------------------------------------------------------------
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set copies 0
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    $inst swapMaster $gate_master
    incr copies [split_gate $inst $gate_fanout [expr {round($gate_span * $dbu)}]]
  }
}
puts "clock gates: $copies copies"
detailed_placement

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. The SRAM clock pins are taken off the tree here and
# hung on their capture registers' leaf once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
    [$inst findITerm $sram_clock_pin] disconnect
  }
}

clock_tree_synthesis {*}[cts_tool_options $cts_max_skew $cts_load_ratio $cts_sink_slew] \
  -apply_ndr none -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0]
estimate_parasitics -placement
latency_note "tree built"

# -----------------------------------------------------------------------------
# Gate roots by load
# -----------------------------------------------------------------------------
# The tree builder roots the subtree of every gate copy in the strongest
# buffer, whatever it drives. Each such root takes the smallest size that
# keeps the edge at its loads within the tree's aim at the slow corner,
# tried for all roots at once, from the smallest size up.
set gate_roots {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set loads [input_loads [[$inst findITerm GCLK] getNet]]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {[string match $clock_buffer_pattern [[$root getMaster] getName]]} {
    lappend gate_roots $root
  }
}
set unsized $gate_roots
foreach master $gate_root_sizes {
  foreach root $unsized {
    $root swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
  set unsized [lmap root $unsized {if {[output_slew $root] > $gate_root_slew} {set root} else continue}]
}
foreach root $unsized {
  $root swapMaster [[ord::get_db] findMaster [lindex $clock_buffers 0]]
}
# The repairs would size the roots up again.
lappend hand_clock_cells {*}$gate_roots
estimate_parasitics -placement
puts "gate roots: [llength $gate_roots] sized by load, [llength $unsized] kept at [lindex $clock_buffers 0]"
latency_note "gate roots sized"

# -----------------------------------------------------------------------------
# Shorter root
# -----------------------------------------------------------------------------
# The tree builder buffers the wire from the clock port to the test clock
# mux. The port drives the mux directly once the mux stands beside it, which
# takes a buffer and its long wire out of every path of the tree.
foreach clock $root_bypass_clocks {
  set port_net [[$block findBTerm $clock] getNet]
  set loads [input_loads $port_net]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {![string match $clock_buffer_pattern [[$root getMaster] getName]]} continue
  set mux_loads [input_loads [[$root findITerm X] getNet]]
  set mux [[lindex $mux_loads 0] getInst]
  if {[llength $mux_loads] != 1 || ![string match *mux2* [[$mux getMaster] getName]]} continue
  remove_clock_cell $root
  set pin_box [[$block findBTerm $clock] getBBox]
  $mux setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round($mux_pin_distance * $dbu)}]
  $mux setPlacementStatus PLACED
  $mux swapMaster [[ord::get_db] findMaster $root_mux_master]
  lappend hand_clock_cells $mux
  puts "$clock: port drives [$mux getName] directly"
}

detailed_placement
estimate_parasitics -placement
latency_note "root shortened"

# The tree builder can leave a clock of a few registers without a tree,
# which sign-off fails. Such a clock gets one buffer at its root.
foreach clock $tree_clocks {
  set nets [ungated_nets $clock]
  if {[llength $nets] <= 2} {
    insert_buffer -net [[lindex $nets end] getName] -buffer_cell [lindex $clock_buffers 1] \
      -buffer_name ${clock}_root -net_name ${clock}_root
  }
}

# -----------------------------------------------------------------------------
# SRAM clocks
# -----------------------------------------------------------------------------
# dout0 is held only 1 ns past the next rising edge, which static timing does
# not check, so the capture registers may be clocked at most capture_limit
# after clk0. clk0 hangs on the leaf of the capture gate behind a clock
# buffer of its own, since its pin load would slow the whole leaf, and the
# buffer's size and further buffers make up for the gate's delay.

# The tree may drive a leaf with a small buffer, which even the added buffer
# slows. The leaf's driver is sized to give the capture registers back the
# latency that they had.
proc capture_error {sram registers} {
  expr {[capture_delay $sram $registers $::slow_corner] - $::capture_aim}
}

proc capture_shift {registers before} {
  expr {[group_mean [lmap inst $registers {get_pins "[$inst getName]/CLK"}] $::slow_corner] - $before}
}

foreach sram $srams {
  set registers [capture_registers $sram]
  set before [group_mean [lmap inst $registers {get_pins "[$inst getName]/CLK"}] $slow_corner]
  set gate [driving_gate [[lindex $registers 0] findITerm CLK]]
  set leaf [[$gate findITerm CLK] getNet]
  [$sram findITerm $sram_clock_pin] connect $leaf
  set name "sram_clock_[regsub -all {[^0-9]} [$sram getName] {}]"
  set cell [insert_clock_cell [$sram findITerm $sram_clock_pin] $tap_cell $name]
  set driver [driver_of $leaf]
  if {[string match $clock_buffer_pattern [[$driver getMaster] getName]]} {
    size_clock_cell $driver [list capture_shift $registers $before]
    lappend hand_clock_cells $driver
  }
  size_clock_cell $cell [list capture_error $sram $registers]
  pad_clock_pin [$cell findITerm A] ${name}_pad [list capture_error $sram $registers]
  foreach corner [list $slow_corner $fast_corner] {
    puts [format "%s: capture %.3f ns after %s at %s" [$sram getName] \
      [capture_delay $sram $registers $corner] $sram_clock_pin $corner]
  }
}

latency_note "SRAM clocks hung"

# -----------------------------------------------------------------------------
# Scheduled group dump_early
# -----------------------------------------------------------------------------
# Each finger's group has a gate of its own. Its clock pin moves to an
# earlier net of the ungated tree, and a clock buffer in front of it trims
# the offset.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set group_pins {}
foreach pin [register_sinks $group_clock] {
  set index [group_index $pin]
  if {$index ne ""} {
    dict lappend group_pins $index $pin
  }
}
set tree_mean [mean [dict get [clock_latencies $group_clock $slow_corner] other]]
set tree_nets [muxed_nets $group_clock]

proc group_error {pins} {
  expr {[group_mean $pins $::slow_corner] - ($::tree_mean + $::group_offset)}
}

set taps {}
set gate_of {}
foreach index [lsort -integer [dict keys $group_pins]] {
  set pins [dict get $group_pins $index]
  set gates {}
  foreach pin $pins {
    lappend gates [driving_gate [sta::sta_to_db_pin $pin]]
  }
  set gates [lsort -unique $gates]
  if {[llength $gates] != 1 || [lindex $gates 0] eq ""} {
    error "group $group_name of finger $index: its registers are not on one gate"
  }
  set gate [lindex $gates 0]
  dict set gate_of $index $gate
  set shift [group_error $pins]
  dict set taps $index [retap_gate $gate [expr {-$shift}] $tree_nets $slow_corner "${group_name}_tap_$index"]
}

# Each tap adds a little load to an upper net, which delays the rest of the
# tree, so the groups are trimmed against the mean once all taps stand. A
# group that stays late with the fastest tap buffer is tapped again higher up.
set tree_mean [mean [dict get [clock_latencies $group_clock $slow_corner] other]]
dict for {index tap} $taps {
  set pins [dict get $group_pins $index]
  size_clock_cell $tap [list group_error $pins] $tap_slew_limit $tap_sizes
  if {[group_error $pins] > $group_aim_tolerance} {
    remove_clock_cell $tap
    set tap [retap_gate [dict get $gate_of $index] [expr {-[group_error $pins]}] $tree_nets $slow_corner \
      "${group_name}_retap_$index"]
    size_clock_cell $tap [list group_error $pins] $tap_slew_limit $tap_sizes
  }
  if {[group_error $pins] < -$group_aim_tolerance} {
    pad_clock_pin [$tap findITerm A] "${group_name}_pad_$index" [list group_error $pins]
  }
}
set tree_mean [mean [dict get [clock_latencies $group_clock $slow_corner] other]]
dict for {index tap} $taps {
  puts [format "%s finger %s: %+.3f ns from the mean at %s" $group_name $index \
    [expr {[group_mean [dict get $group_pins $index] $slow_corner] - $tree_mean}] $slow_corner]
}

latency_note "groups tapped"

keep_clock_cells

# -----------------------------------------------------------------------------
# Trees under scan_clk
# -----------------------------------------------------------------------------
# In scan shift every register takes scan_clk through its clock mux, so
# chains and crossings run between trees of unlike depth. Clock buffers in
# front of the scan clock pin of each earlier mux, and of each copy that the
# tree builder made of it, bring its registers to the mean of the latest
# tree.
lappend modes shift
define_mode_scenes shift
read_constraints
estimate_parasitics -placement

set shift_scene shift_$slow_corner
proc shift_mean {pins} {
  mean [lsearch -all -inline -not [lmap pin $pins {pin_latency $pin $::shift_scene}] {}]
}
proc shift_error {pins target} {
  expr {[shift_mean $pins] - $target}
}

set shift_pads 0
set tree_pins {}
foreach clock $tree_clocks {
  dict set tree_pins $clock [register_sinks $clock]
}
set latest ""
foreach clock [dict keys $tree_pins] {
  if {$latest eq "" || [shift_mean [dict get $tree_pins $clock]] > [shift_mean [dict get $tree_pins $latest]]} {
    set latest $clock
  }
}
set target [shift_mean [dict get $tree_pins $latest]]
foreach clock [dict keys $tree_pins] {
  if {$clock eq $latest} continue
  foreach net [ungated_nets $clock] {
    foreach iterm [$net getITerms] {
      set mux [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match *mux2* [[$mux getMaster] getName]]} continue
      set scan_pin [$mux findITerm $scan_clock_pin]
      if {$scan_pin eq "NULL" || [$scan_pin getNet] eq "NULL"} continue
      set pins [registers_below [[output_iterm $mux] getNet]]
      if {![llength $pins]} {
        puts "[$mux getName]: no registers below, left as it is"
        continue
      }
      pad_clock_pin $scan_pin ${clock}_shift_pad_[incr shift_pads] [list shift_error $pins $target] $shift_pad_limit
    }
  }
  puts [format "%s under scan_clk: %+.3f ns from %s at %s" $clock \
    [shift_error [dict get $tree_pins $clock] $target] $latest $shift_scene]
}
keep_clock_cells

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read once more.
read_constraints
estimate_parasitics -placement
write_clock_report $report_dir/6_cts_clocks_tree.rpt

repair_without_noise_cures

repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
write_clock_report $report_dir/6_cts_clocks.rpt
write_stage_report $report_dir/6_cts.rpt 6_cts {}

write_db  $build_dir/6_cts.odb
write_def $build_dir/6_cts.def
