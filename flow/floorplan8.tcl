# =============================================================================
# floorplan8.tcl    Outline, turned SRAM pairs and pins of noia_rake8
# =============================================================================

source flow/settings.tcl
set stage_input netlist
source flow/read_design.tcl

source flow/floorplan_common.tcl
if {$sram_count != 8} {
  error "found $sram_count SRAMs of $sram_master, the derivative's floorplans hold 8"
}

# -----------------------------------------------------------------------------
# Outline from the routed cell area
# -----------------------------------------------------------------------------
# Core at the aspect ratio, on the site and row grid
set core_width  [snap_up [expr {sqrt($core_area * $core_aspect)}] $site_width]
set core_height [snap_up [expr {$core_width / $core_aspect}] $row_height]
set core_x0     [snap_up $core_margin $site_width]
set core_y0     [snap_up $core_margin $row_height]
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_x1      [expr {$core_x1 + $core_x0}]
set die_y1      [expr {$core_y1 + $core_y0}]

puts "Floorplan, pattern $sram_pattern"
puts [format "  cell area with scan    %12.0f um2" $cell_area]
puts [format "  frozen routed area     %12.0f um2, taps included" $frozen_routed_area]
puts [format "  SRAMs                  %12d x %.2f x %.2f um" $sram_count $sram_width $sram_height]
puts [format "  core                   %12.2f x %.2f um (%.3f:1)" $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "  core area              %12.0f um2" [expr {$core_width * $core_height}]]
puts [format "  die                    %12.2f x %.2f um" $die_x1 $die_y1]
puts [format "  planned utilization    %12.1f %% routed" \
  [expr {100 * $frozen_routed_area / ($core_width * $core_height - $sram_area)}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# SRAM places
# -----------------------------------------------------------------------------
# A turned SRAM's met4 supply sides run across it, parallel to the met5
# straps, so no strap crosses them. The logic grid's met5 straps stand in
# pairs (VGND, then VPWR a rail step above), and every turned SRAM is placed
# so that one pair lies exactly over the supply sides at its bottom end,
# where the grid's vias join them.
proc turned_y {y0 directions} {
  set ground_y [expr {$::core_y0 + $::met5_offset - $::sram_side_centre}]
  set k [expr {($y0 - $ground_y) / $::met5_pitch}]
  if {[lindex $directions 0] > 0} {
    set k [expr {ceil($k - 1e-6)}]
  } else {
    set k [expr {floor($k + 1e-6)}]
  }
  expr {$ground_y + $k * $::met5_pitch}
}

# North and south rows of two turned pairs each (R90 faces east, R270
# west) at columns x0 to x3, giving both rows' y and the places
proc turned_rows {x0 x1 x2 x3} {
  set south_y [turned_y [expr {$::core_y0 + $::edge_strip}] 1]
  set north_y [turned_y [expr {$::core_y1 - $::edge_strip - $::turned_height}] -1]
  set places {}
  foreach x [list $x0 $x1 $x2 $x3] orientation {R90 R270 R90 R270} column {0 1 2 3} {
    lappend places [list $column $x $north_y $orientation]
    lappend places [list [expr {$::fingers_per_bank + $column}] $x $south_y $orientation]
  }
  list $south_y $north_y $places
}

# Each entry: finger index, x, y, orientation
set places {}
switch $sram_pattern {
  pairs {
    # Candidate (b): a row of four turned SRAMs against each of the north and
    # south edges, in two pairs whose port-0 edges face a shared gap (R90
    # faces east, R270 west). The pairs stand back to back, a macro gap
    # apart, against the east edge. The logic lies in the west plaza and the
    # band between the rows, into which every gap opens.
    set turned_width  $sram_height
    set turned_height $sram_width
    set row_width [expr {4 * $turned_width + 2 * $pair_gap + $macro_gap}]
    set x_east [snap_down [expr {$core_x1 - $east_strip - $turned_width}] $site_width $core_x0]
    set x3 $x_east
    set x2 [snap_down [expr {$x3 - $pair_gap - $turned_width}] $site_width $core_x0]
    set x1 [snap_down [expr {$x2 - $macro_gap - $turned_width}] $site_width $core_x0]
    set x0 [snap_down [expr {$x1 - $pair_gap - $turned_width}] $site_width $core_x0]
    lassign [turned_rows $x0 $x1 $x2 $x3] south_y north_y places
    set plaza_x1 [expr {$x0 - $macro_halo}]
    set band [list [expr {$south_y + $turned_height}] $north_y]
    puts [format "  plaza %.1f um wide, band %.1f um high, pair gaps %.1f um" \
      [expr {$plaza_x1 - $core_x0}] [expr {$north_y - $south_y - $turned_height}] $pair_gap]
    set west_span  [list [expr {$core_y0 + $edge_strip}] [expr {$core_y1 - $edge_strip}]]
    set north_span [list [expr {$core_x0 + $edge_strip}] [expr {$plaza_x1 - $macro_halo}]]
    set south_span $north_span
    set east_span  [list [expr {[lindex $band 0] + $macro_halo}] [expr {[lindex $band 1] - $macro_halo}]]
    # The clock pins enter on the west edge at the band's height, or at the
    # north end of the back gap between the north pairs.
    set clock_side $clock_pin_side
    set clock_pin_x [expr {($x1 + $turned_width + $x2) / 2.0}]
    set clock_pin_y [expr {([lindex $band 0] + [lindex $band 1]) / 2.0}]
  }
  plaza {
    # Candidate (c): rows of three SRAMs against the north (R0) and south
    # (MX) edges, their port-0 edges facing one central plaza, and the last
    # two turned and paired at the plaza's west end, their port-0 edges
    # facing a shared gap. The rows end at the east edge; the column west of
    # them takes the west pins.
    set turned_width  $sram_height
    set turned_height $sram_width
    set row_xs [list [snap_down [expr {$core_x1 - $east_strip - $sram_width}] $site_width $core_x0]]
    for {set column 1} {$column >= 0} {incr column -1} {
      set row_xs [linsert $row_xs 0 [snap_down [expr {[lindex $row_xs 0] - $macro_gap - $sram_width}] $site_width $core_x0]]
    }
    # The turned pair needs its height and a macro gap at each end between
    # the rows, and its place moves in steps of the strap pitch, so the rows
    # stand flush with the core's north and south edges.
    set north_top $core_y1
    set south_top [expr {$core_y0 + $sram_height}]
    set north_y [expr {$north_top - $sram_height}]
    set south_y [expr {$south_top - $sram_height}]
    foreach x $row_xs column {0 1 2} {
      lappend places [list $column $x $north_y R0]
      lappend places [list [expr {$fingers_per_bank + $column}] $x $south_y MX]
    }
    set pair_x0 [lindex $row_xs 0]
    set pair_x1 [snap_up [expr {$pair_x0 + $turned_width + $pair_gap}] $site_width $core_x0]
    set pair_y  [turned_y [expr {$south_top + $macro_gap}] 1]
    if {$pair_y + $turned_height > $north_y - $macro_gap} {
      error [format "the turned pair does not fit between the rows: %.1f um for %.1f um" \
        [expr {$north_y - $south_top}] [expr {$turned_height + 2 * $macro_gap + $met5_pitch}]]
    }
    lappend places [list 3 $pair_x0 $pair_y R90]
    lappend places [list [expr {$fingers_per_bank + 3}] $pair_x1 $pair_y R270]
    set plaza_x0 [expr {$pair_x1 + $turned_width + $macro_gap}]
    puts [format "  west column %.1f um wide, plaza %.1f x %.1f um east of the pair" \
      [expr {$pair_x0 - $core_x0}] [expr {$core_x1 - $plaza_x0}] [expr {$north_y - $south_top}]]
    set west_span  [list [expr {$core_y0 + $edge_strip}] [expr {$core_y1 - $edge_strip}]]
    set north_span [list [expr {$core_x0 + $edge_strip}] [expr {$pair_x0 - $macro_halo}]]
    set south_span $north_span
    set east_span  [list [expr {$south_top + $macro_halo}] [expr {$north_y - $macro_halo}]]
    set clock_pin_y [expr {($south_top + $north_y) / 2.0}]
    set clock_side left
  }
  cross {
    # Candidate (d): one pair of turned SRAMs in each corner, their port-0
    # edges facing a shared gap as in (b). The logic takes a cross between
    # the pairs, a column down the middle of the core and the band between
    # the rows, into which every gap opens, so that the clock sinks centre
    # on the crossing.
    set turned_width  $sram_height
    set turned_height $sram_width
    set x0 [snap_up [expr {$core_x0 + $west_strip}] $site_width $core_x0]
    set x1 [snap_up [expr {$x0 + $turned_width + $pair_gap}] $site_width $core_x0]
    set x3 [snap_down [expr {$core_x1 - $east_strip - $turned_width}] $site_width $core_x0]
    set x2 [snap_down [expr {$x3 - $pair_gap - $turned_width}] $site_width $core_x0]
    lassign [turned_rows $x0 $x1 $x2 $x3] south_y north_y places
    set column_x0 [expr {$x1 + $turned_width + $macro_halo}]
    set column_x1 [expr {$x2 - $macro_halo}]
    set band [list [expr {$south_y + $turned_height}] $north_y]
    puts [format "  column %.1f um wide, band %.1f um high, pair gaps %.1f um" \
      [expr {$column_x1 - $column_x0}] [expr {$north_y - $south_y - $turned_height}] $pair_gap]
    set west_span  [list [expr {[lindex $band 0] + $macro_halo}] [expr {[lindex $band 1] - $macro_halo}]]
    set east_span  $west_span
    set north_span [list [expr {$column_x0 + $macro_halo}] [expr {$column_x1 - $macro_halo}]]
    set south_span $north_span
    # The north edge over the column is the edge point nearest the
    # crossing, 0.33 mm nearer than the west edge at the band's height.
    set clock_side top
    set clock_pin_x [expr {($column_x0 + $column_x1) / 2.0}]
  }
  default {
    error "unknown SRAM pattern $sram_pattern"
  }
}

set by_index [dict create]
foreach inst $srams {
  set name [$inst getName]
  if {![regexp $sram_index_pattern [string map {\\ ""} $name] -> index]} {
    error "no finger index in SRAM instance $name"
  }
  dict set by_index $index $inst
}
set placed_srams {}
foreach place $places {
  lassign $place index x y orientation
  set inst [dict get $by_index $index]
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  lappend placed_srams [list $name $orientation]
  puts [format "  %-40s finger %d  %-4s at %8.2f %8.2f" $name $index $orientation $x $y]
}

# Soft blockages over the mouth of every gap that opens into logic keep
# the placer's cells away from where the routes out of the gap crowd. The
# rest of a gap holds its wrappers and the buses of its SRAMs, so outside
# the wrapper bands the placer may fill it only to the gap fill.
set boxes {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}
set mouths 0
set partial 0
foreach a $boxes {
  foreach b $boxes {
    lassign $a ax0 ay0 ax1 ay1 a_orient
    lassign $b bx0 by0 bx1 by1 b_orient
    # b east of a, side by side
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {!($bx0 > $ax1 && $bx0 - $ax1 < 2 * $pair_gap && $y1 - $y0 > $gap_mouth_depth)} continue
    set fill_y0 $y0
    set fill_y1 $y1
    if {$y1 < $core_y1 - $gap_mouth_depth} {
      create_blockage -soft -region [list $ax1 [expr {$y1 - $gap_mouth_depth}] $bx0 $y1]
      set fill_y1 [expr {$y1 - $gap_mouth_depth}]
      incr mouths
    }
    if {$y0 > $core_y0 + $gap_mouth_depth} {
      create_blockage -soft -region [list $ax1 $y0 $bx0 [expr {$y0 + $gap_mouth_depth}]]
      set fill_y0 [expr {$y0 + $gap_mouth_depth}]
      incr mouths
    }
    set fill_x0 [expr {$ax1 + $macro_halo + ($a_orient eq "R90" ? $wrapper_strip : 0.0)}]
    set fill_x1 [expr {$bx0 - $macro_halo - ($b_orient eq "R270" ? $wrapper_strip : 0.0)}]
    set back_gap [expr {$a_orient ne "R90" && $b_orient ne "R270"}]
    if {($gap_blockage eq "all" || ($gap_blockage eq "back" && $back_gap)) && $fill_x1 > $fill_x0 && $fill_y1 > $fill_y0} {
      create_blockage -soft -region [list $fill_x0 $fill_y0 $fill_x1 $fill_y1]
      incr partial
    }
  }
}
puts "  $mouths gap mouths and $partial gaps under soft blockages"

# Blockages at the band's west mouth (candidate (b)): where the plaza meets
# the band, at the south-west corner of the west north SRAM and the
# north-west corner of the west south SRAM. The plaza's nets to the band,
# those of the north and west pins among them, turn round these corners, and
# the repairs buffer them there; with logic placed into the corners too, the
# cells stood at 80 to 90 % of the area (run record R22), global routes went
# round them and detailed routing left its violations there. A square of
# band_mouth_reach on each side of the corner is soft, closed to the global
# placer's logic only: a blockage with a density limit is hard to the
# legalizer's check, which then fails on the taps under it.
if {$sram_pattern eq "pairs" && [info exists band_mouth_reach] && $band_mouth_reach > 0} {
  foreach corner_y $band {
    create_blockage -soft -region [list [expr {max($core_x0, $x0 - $band_mouth_reach)}] [expr {$corner_y - $band_mouth_reach}] \
                                        [expr {$x0 + $band_mouth_reach}] [expr {$corner_y + $band_mouth_reach}]]
  }
  puts [format "  band mouth: soft blockages %.1f um round the corners at x %.1f, y %s" $band_mouth_reach $x0 $band]
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# clk_core enters where the clock budget puts its root, and its test clock
# mux stands beside the pin; scan_clk enters beside it.
if {$clock_side eq "top"} {
  set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set clock_pins [list $root_clock_pin $clock_pin_x $scan_clock_pin_name [expr {$clock_pin_x + $clock_pin_gap}]]
  foreach {pin x} $clock_pins {
    place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $x $die_y1] -force_to_die_boundary
  }
  set north_pins [lsearch -all -inline -not -regexp $north_pins "^($root_clock_pin|$scan_clock_pin_name)\$"]
  set west_pins  [lsearch -all -inline -not -regexp $west_pins "^($root_clock_pin|$scan_clock_pin_name)\$"]
} else {
  set clock_pins [list $root_clock_pin $clock_pin_y $scan_clock_pin_name [expr {$clock_pin_y + $clock_pin_gap}]]
  foreach {pin y} $clock_pins {
    place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list [expr {[[$block getDieArea] xMin] / double($dbu)}] $y] \
      -force_to_die_boundary
  }
}

set_io_pin_constraint -pin_names $west_pins  -region left:[join $west_span -]
set_io_pin_constraint -pin_names $north_pins -region top:[join $north_span -]
set_io_pin_constraint -pin_names $east_pins  -region right:[join $east_span -]
set_io_pin_constraint -pin_names $south_pins -region bottom:[join $south_span -]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set faults [sram_faults $placed_srams]
if {[llength $faults]} {
  error "illegal SRAM placement:\n[join $faults \n]"
}
puts "SRAM placement: $sram_count macros legal"

write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
