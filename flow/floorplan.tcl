# =============================================================================
# floorplan.tcl    Outline, SRAM rows, pins and taps
# =============================================================================

source flow/settings.tcl
set stage_input netlist
source flow/read_design.tcl

source flow/floorplan_common.tcl

# -----------------------------------------------------------------------------
# Outline from the cell area
# -----------------------------------------------------------------------------
# The cell area measured here is printed beside the frozen routed area,
# with the routed area that the growth factors would give, as a
# cross-check only.
set placed_area [expr {$cell_area * $placement_growth}]
set grown_area  [expr {$placed_area * $routed_growth}]
set final_area  $frozen_routed_area

# Core at the aspect ratio
set core_width  [expr {sqrt($core_area * $core_aspect)}]
set core_height [expr {$core_width / $core_aspect}]

# Three rows of two SRAMs must fit with their strips and channels.
set columns      [expr {$sram_count / 3}]
set row_width    [expr {$columns * $sram_width + ($columns - 1) * $macro_gap + $east_strip}]
set least_width  [expr {$row_width + $plaza_min}]
set least_height [expr {2 * ($edge_strip + $macro_row_pitch) + 3 * $sram_height + 2 * $channel_min}]
if {$sram_count != 3 * $columns} {
  error "$sram_count SRAMs do not fill three rows of equal length"
}
set stretch [expr {max(1.0, $least_width / $core_width, $least_height / $core_height)}]
if {$stretch > 1.0} {
  puts "WARNING: the SRAM rows do not fit the outline for [expr {100 * $target_utilization}]% utilization; the core grows by [format %.3f $stretch]"
  set core_width  [expr {$core_width * $stretch}]
  set core_height [expr {$core_height * $stretch}]
}

set core_width  [snap_up $core_width $site_width]
set core_height [snap_up $core_height $row_height]
set core_x0     [snap_up $core_margin $site_width]
set core_x1     [expr {$core_x0 + $core_width}]
set die_x1      [expr {$core_x1 + $core_x0}]

# The outer rows' top edges lie on the 6.9 um grid, each at least an edge
# strip from the core edge. The core is raised in the die by whole rows,
# up to a few, until the grid costs the channels no height.
proc outer_tops {core_y0} {
  set south_top [snap_up [expr {$core_y0 + $::edge_strip + $::sram_height}] $::macro_row_pitch $::macro_row_offset]
  set north_top [snap_down [expr {$core_y0 + $::core_height - $::edge_strip}] $::macro_row_pitch $::macro_row_offset]
  list $south_top $north_top
}
set margin_y  [snap_up $core_margin $row_height]
set core_y0   $margin_y
set best_span 0.0
for {set step 0} {$step * $row_height < $macro_row_pitch + $row_height} {incr step} {
  set candidate [expr {$margin_y + $step * $row_height}]
  lassign [outer_tops $candidate] south_top north_top
  if {$north_top - $south_top > $best_span + 1e-6} {
    set best_span [expr {$north_top - $south_top}]
    set core_y0 $candidate
  }
}
set core_y1     [expr {$core_y0 + $core_height}]
set die_y1      [expr {$core_y1 + $margin_y}]
set free_area   [expr {$core_width * $core_height - $sram_area}]
set planned_utilization [expr {$final_area / $free_area}]

puts "Floorplan"
puts [format "  cell area with scan    %12.0f um2" $cell_area]
puts [format "  growth to placement    %12.2f" $placement_growth]
puts [format "  growth to routing      %12.2f" $routed_growth]
puts [format "  grown routed area      %12.0f um2 and taps (cross-check)" $grown_area]
puts [format "  frozen routed area     %12.0f um2, taps included" $final_area]
puts [format "  SRAMs                  %12d x %.2f x %.2f um" $sram_count $sram_width $sram_height]
puts [format "  core                   %12.2f x %.2f um (%.3f:1)" $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "  core area              %12.0f um2" [expr {$core_width * $core_height}]]
puts [format "  die                    %12.2f x %.2f um" $die_x1 $die_y1]
puts [format "  planned utilization    %12.1f %% routed" [expr {100 * $planned_utilization}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# SRAM rows
# -----------------------------------------------------------------------------
# North row: bank 0 fingers 0 to FPB-2, R0, pins south into channel N.
# Middle row: the last finger of each bank, R0, pins south into channel S.
# South row: bank 1 fingers 0 to FPB-2, MX, pins north into channel S.
# All rows end at the east strip, and the west plaza takes the full height.
lassign [outer_tops $core_y0] south_top north_top
set north_y   [expr {$north_top - $sram_height}]
set south_y   [expr {$south_top - $sram_height}]
set middle_y  [expr {$south_top + $channel_s_share * ($north_y - $south_top - $sram_height)}]
set middle_top [expr {$middle_y + $sram_height}]
set middle_top [expr {$macro_row_offset + round(($middle_top - $macro_row_offset) / $macro_row_pitch) * $macro_row_pitch}]
set middle_y  [expr {$middle_top - $sram_height}]
puts [format "  channel N %.1f um, channel S %.1f um between the SRAM rows" \
  [expr {$north_y - $middle_top}] [expr {$middle_y - $south_top}]]

# Two columns from the east strip, a macro gap apart, shared by all rows
set east_x   [snap_down [expr {$core_x1 - $east_strip - $sram_width}] $site_width $core_x0]
set row_x    [list [snap_down [expr {$east_x - $macro_gap - $sram_width}] $site_width $core_x0] $east_x]
set plaza_x1 [lindex $row_x 0]

set placed_srams {}
foreach inst $srams {
  set name [$inst getName]
  if {![regexp $sram_index_pattern [string map {\\ ""} $name] -> index]} {
    error "no finger index in SRAM instance $name"
  }
  set bank   [expr {$index / $fingers_per_bank}]
  set finger [expr {$index % $fingers_per_bank}]
  if {$finger == $fingers_per_bank - 1} {
    set x [lindex $row_x $bank]
    set y $middle_y
    set orientation R0
  } elseif {$bank == 0} {
    set x [lindex $row_x $finger]
    set y $north_y
    set orientation R0
  } else {
    set x [lindex $row_x $finger]
    set y $south_y
    set orientation MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  lappend placed_srams [list $name $orientation]
  puts [format "  %-40s bank %d finger %d  %-2s at %8.2f %8.2f" $name $bank $finger $orientation $x $y]
}

# Soft blockages at the ends of each gap that open into a channel keep logic
# away from the mouths, where the routes out of the gap crowd. Ends at the
# core edge strips stay open.
set gap_x0 [expr {[lindex $row_x 0] + $sram_width}]
set gap_x1 [lindex $row_x 1]
foreach row_y [list $north_y $middle_y $south_y] {
  set row_top [expr {$row_y + $sram_height}]
  if {$row_y - $core_y0 > 2 * $edge_strip + $macro_row_pitch} {
    create_blockage -soft -region [list $gap_x0 $row_y $gap_x1 [expr {$row_y + $gap_mouth_depth}]]
  }
  if {$core_y1 - $row_top > 2 * $edge_strip + $macro_row_pitch} {
    create_blockage -soft -region [list $gap_x0 [expr {$row_top - $gap_mouth_depth}] $gap_x1 $row_top]
  }
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# The AHB pins sit over the plaza, next to the register file, and not in a
# widened gap of the north row: the register file's buses reach every finger,
# so it belongs in the plaza, and a gap would have sent the AHB wires along
# channel N, which overflowed at its mouth. The south pins sit under the
# plaza too. The east pins face channel S, the taller channel, since the
# allocator and the combiner both sit in the plaza. They take the channel's
# full height, halos included, because its 69 pins at every second track
# need about 94 um and the channel is near 100 um tall.
set west_span  [list [expr {$core_y0 + $edge_strip}] [expr {$core_y1 - $edge_strip}]]
set north_span [list [expr {$plaza_x1 - $north_pin_span}] [expr {$plaza_x1 - $macro_halo}]]
set south_span [list [expr {$core_x0 + $edge_strip}] [expr {$plaza_x1 - $macro_halo}]]
set east_span  [list $south_top $middle_y]

# The clock tree starts at clk_core's test clock mux, placed beside the pin.
# The tree's root stands at the centre of its sinks: the plaza spans the
# core height, and the wrapper bands of channels N and S lie about evenly
# above and below the middle row. The pin therefore enters on the west edge
# at the core's mid-height, where the mux can drive the root directly. From
# under the plaza on the south edge the way up to the root took a repeater
# and about 0.4 ns at ss (run record R12). scan_clk enters next to it and
# drives the same mux in shift.
set clock_pin_y [expr {($core_y0 + $core_y1) / 2.0}]
set clock_pins  [list $root_clock_pin $clock_pin_y $scan_clock_pin_name [expr {$clock_pin_y + $clock_pin_gap}]]
foreach {pin y} $clock_pins {
  place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list [expr {[[$block getDieArea] xMin] / double($dbu)}] $y] \
    -force_to_die_boundary
}

set_io_pin_constraint -pin_names $west_pins  -region left:[join $west_span -]
set_io_pin_constraint -pin_names $north_pins -region top:[join $north_span -]
set_io_pin_constraint -pin_names $east_pins  -region right:[join $east_span -]
set_io_pin_constraint -pin_names $south_pins -region bottom:[join $south_span -]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The rows also keep every SRAM's top edge on the row grid.
set faults [sram_faults $placed_srams]
foreach entry $placed_srams {
  lassign $entry name orientation
  set top  [expr {[[[$block findInst $name] getBBox] yMax] / double($dbu)}]
  set step [expr {($top - $macro_row_offset) / $macro_row_pitch}]
  if {abs($step - round($step)) > 1e-6} {
    lappend faults "$name has its top edge off the row grid"
  }
}
if {[llength $faults]} {
  error "illegal SRAM placement:\n[join $faults \n]"
}
puts "SRAM placement: $sram_count macros legal"

write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
