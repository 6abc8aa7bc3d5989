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
# Clock gates
# -----------------------------------------------------------------------------
# Each clock gate of the RTL stays one cell, at the strongest size, and the
# tree builder gives it a subtree of its own. Copies of the gates among their
# registers, driving them directly, made about 1,300 copies at the slew
# limit, each a load of the ungated tree, and cost more clock power than the
# subtrees.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    $inst swapMaster $gate_master
  }
}

# A level may copy its gates by region, so that no gate's subtree spans the
# die. The scheduled groups' gates and the SRAMs' capture gates stay whole,
# since their taps and clocks are trimmed gate by gate.
if {[info exists gate_region_size]} {
  set region_gates {}
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set whole 0
    foreach iterm [input_loads [[output_iterm $inst] getNet]] {
      set load [$iterm getInst]
      if {[regexp $group_pattern [regsub -all {\\} [$load getName] {}]] || [[$load getMaster] getName] eq $sram_master} {
        set whole 1
      }
    }
    if {!$whole} {
      lappend region_gates $inst
    }
  }
  set copies 0
  foreach inst $region_gates {
    incr copies [copy_gate_by_region $inst $gate_region_size $gate_region_registers]
  }
  puts "$copies copies of [llength $region_gates] clock gates by region"
}

# Placement leaves a gate beside its enable logic, which can be far from
# most of its registers: a finger's gate drives registers over the full
# plaza height. Each gate moves to the mean place of its registers, where
# its subtree is shallowest. The enable path then spans the way; its slack
# is timed with every other path.
set centred 0
set farthest 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set points [lmap pin [registers_below [[output_iterm $inst] getNet] 1] {inst_xy [[sta::sta_to_db_pin $pin] getInst]}]
  if {[llength $points] < $gate_centre_registers} continue
  set x [expr {round([mean [lmap point $points {lindex $point 0}]])}]
  set y [expr {round([mean [lmap point $points {lindex $point 1}]])}]
  lassign [inst_xy $inst] x0 y0
  set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}]
  $inst setLocation $x $y
  incr centred
}

detailed_placement
puts [format "%d clock gates moved to the centre of their registers, the farthest by %.0f um" $centred \
  [expr {$farthest / double($dbu)}]]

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

# A level that holds its root muxes keeps the tree builder from copying
# them: the port must drive its own mux alone.
set held_muxes {}
if {[info exists hold_root_muxes] && $hold_root_muxes} {
  foreach clock $root_bypass_clocks {
    set mux [port_mux $clock]
    $mux setDoNotTouch 1
    lappend held_muxes $mux
  }
}
# A level may design the top of a clock's tree itself: the tree builder
# then builds only the other clocks and the gates that those drive.
if {[info exists clock_top_clocks]} {
  source flow/clock_top.tcl
  set clock_top_taps {}
  foreach clock $clock_top_clocks {
    build_clock_top $clock
  }
  detailed_placement
  clock_tree_synthesis {*}[cts_tool_options $cts_max_skew $cts_load_ratio $cts_sink_slew] \
    -apply_ndr none -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
    -clk_nets [tree_nets $clock_top_clocks]
} else {
  clock_tree_synthesis {*}[cts_tool_options $cts_max_skew $cts_load_ratio $cts_sink_slew] \
    -apply_ndr none -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0]
}
foreach mux $held_muxes {
  $mux setDoNotTouch 0
}
estimate_parasitics -placement
latency_note "tree built"

# The tree builder sizes the gates by their load, down to sdlclkp_1, which
# then takes 0.46 ns at ss where sdlclkp_4 takes about 0.33. The gates go
# back to the strongest size and are kept there.
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    $inst swapMaster $gate_master
    lappend hand_clock_cells $inst
  }
}
estimate_parasitics -placement
latency_note "gates at full size"

# A level may hold the upper levels, the cells that drive only clock cells
# and gates, at a least strength.
if {[info exists upper_least_masters]} {
  set strengthened 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $upper_least_masters $master] || $inst in $hand_clock_cells || ![drives_clock_cells_alone $inst]} continue
    $inst swapMaster [[ord::get_db] findMaster [dict get $upper_least_masters $master]]
    incr strengthened
  }
  estimate_parasitics -placement
  puts "$strengthened weak cells of the upper levels strengthened"
  latency_note "upper levels strengthened"
}

# -----------------------------------------------------------------------------
# Roots at the ports
# -----------------------------------------------------------------------------
# The tree builder buffers the wire from a clock port to its test clock mux.
# The port drives the mux directly once the mux stands beside the pin, which
# takes a buffer and its long wire out of every path of the tree. In shift,
# scan_clk's port drives clk_core's mux in the same way; the other muxes
# take scan_clk through the buffers that placement put on its net.
create_ndr -name $trunk_rule -spacing *2 -width *2
if {[info exists clock_top_closed_nets]} {
  foreach net $clock_top_closed_nets {
    assign_ndr -ndr $trunk_rule -net [$net getName]
  }
}
foreach clock $root_bypass_clocks {
  set port_net [[$block findBTerm $clock] getNet]
  set loads [input_loads $port_net]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {[string match $clock_buffer_pattern [[$root getMaster] getName]]} {
    remove_clock_cell $root
  }
  set mux [port_mux $clock]
  set mux_net [[output_iterm $mux] getNet]
  set tree_root [lmap iterm [input_loads $mux_net] {list {*}[inst_xy [$iterm getInst]]}]
  place_beside_pin $mux $clock $mux_pin_distance
  $mux swapMaster [[ord::get_db] findMaster $root_mux_master]
  lappend hand_clock_cells $mux
  # The way from the mux to the tree's first cells is planned: repeaters
  # every trunk stage on the upper clock layers, with a rule of double width
  # and spacing.
  lassign [inst_xy $mux] x0 y0
  set x1 [mean [lmap point $tree_root {lindex $point 0}]]
  set y1 [mean [lmap point $tree_root {lindex $point 1}]]
  set trunk [insert_repeaters $mux_net [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $trunk_stage $trunk_master ${clock}_trunk]
  foreach net $trunk {
    assign_ndr -ndr $trunk_rule -net [$net getName]
  }
  puts "$clock: [expr {[llength $trunk] - 1}] repeaters from the mux to the tree"
  if {$clock eq $scan_root_clock} {
    set scan_pin [$mux findITerm $scan_clock_pin]
    set scan_net [[$block findBTerm $scan_clock_port] getNet]
    $scan_pin disconnect
    $scan_pin connect $scan_net
    # The other test clock muxes take scan_clk from a buffer beside the pin,
    # so that the port drives this mux alone and their wire does not slow
    # the edge here.
    set others [lsearch -all -inline -not -exact [input_loads $scan_net] $scan_pin]
    if {[llength $others]} {
      set branch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_branch_master] ${scan_clock_port}_branch]
      set branch_net [odb::dbNet_create $block ${scan_clock_port}_branch_net]
      $branch_net setSigType CLOCK
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $branch_net
      }
      [$branch findITerm A] connect $scan_net
      [output_iterm $branch] connect $branch_net
      place_beside_pin $branch $scan_clock_port [expr {2 * $mux_pin_distance}]
      lappend hand_clock_cells $branch
    }
    puts "$clock: its port and $scan_clock_port drive [$mux getName] directly"
  } else {
    puts "$clock: its port drives [$mux getName] directly"
  }
}
detailed_placement
estimate_parasitics -placement
latency_note "root shortened"

# -----------------------------------------------------------------------------
# Upper levels
# -----------------------------------------------------------------------------
# Every register's path passes the upper levels, where the tree builder
# loads a clock cell with 0.2 to 0.25 pF and takes up to 0.5 ns a level at
# ss. A cell above the leaves whose edge is slower than the aim gets a
# second one beside it, fed from the same net, and each drives the loads on
# one side. Below the clock gates this cost 1.0 mW of clock power for 0.06
# ns routed (run record R12), so the gates end the walk.
set level_nets [list [[output_iterm [port_mux $trunk_clock]] getNet]]
set named 0
set doubled 0
while {[llength $level_nets]} {
  set next {}
  foreach net $level_nets {
    foreach iterm [input_loads $net] {
      set cell [$iterm getInst]
      if {![string match $clock_cell_pattern [[$cell getMaster] getName]]} continue
      if {$cell in $hand_clock_cells} {
        lappend next [[output_iterm $cell] getNet]
        continue
      }
      set copy ""
      if {[drives_clock_cells_alone $cell] && [output_slew $cell] > $upper_slew} {
        set copy [double_clock_buffer $cell "${trunk_clock}_upper_[incr named]"]
        if {$copy ne ""} {
          incr doubled
          estimate_parasitics -placement
        }
      }
      foreach part [concat $cell $copy] {
        lappend next [[output_iterm $part] getNet]
      }
    }
  }
  estimate_parasitics -placement
  set level_nets $next
}
puts "$trunk_clock: $doubled clock cells above the leaves doubled"
detailed_placement
estimate_parasitics -placement
latency_note "upper levels doubled"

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

# A designed top level brings the taps' registers together, each tap
# padded towards the latest taps.
if {[info exists clock_top_clocks]} {
  set padded [balance_taps $clock_top_taps $slow_corner]
  puts "$padded pads in front of the designed tree's taps"
  latency_note "taps balanced"
}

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
  if {[info exists clock_top_clocks]} {
    dict set taps $index [feed_gate_early $gate [[output_iterm [port_mux $group_clock]] getNet] \
      "${group_name}_tap_$index"]
  } else {
    dict set taps $index [retap_gate $gate [expr {-$shift}] $tree_nets $slow_corner "${group_name}_tap_$index"]
  }
}

# Each tap adds a little load to an upper net, which delays the rest of the
# tree, so the groups are trimmed against the mean once all taps stand. A
# group that stays late with the fastest tap buffer is tapped again higher up.
set tree_mean [mean [dict get [clock_latencies $group_clock $slow_corner] other]]
dict for {index tap} $taps {
  set pins [dict get $group_pins $index]
  size_clock_cell $tap [list group_error $pins] $tap_slew_limit $tap_sizes
  if {[group_error $pins] > $group_aim_tolerance && ![info exists clock_top_clocks]} {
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

# -----------------------------------------------------------------------------
# Late leaves
# -----------------------------------------------------------------------------
# The tree builder leaves some far leaves later than the rest, the SRAM
# wrappers' registers at the east end of the channels first. They are fed
# from earlier nets here on placement estimates, and again on global routes.
if {![info exists tree_late_taps] || $tree_late_taps} {
  retap_late_points $trunk_clock $late_margin late_tap
  estimate_parasitics -placement
  latency_note "late leaves tapped"
}

# A level may bring the tree's early leaves up towards its latest pins.
if {[info exists early_spread]} {
  set early_pads [pad_early_points $trunk_clock $early_spread $early_pad_master $early_pad_delay early_pad]
  estimate_parasitics -placement
  puts "$early_pads pads in front of early leaves and gates"
  latency_note "early leaves padded"
}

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
      set kept [$mux isDoNotTouch]
      $mux setDoNotTouch 0
      pad_clock_pin $scan_pin ${clock}_shift_pad_[incr shift_pads] [list shift_error $pins $target] $shift_pad_limit
      $mux setDoNotTouch $kept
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
