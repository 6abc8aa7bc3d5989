# =============================================================================
# regions_rows.tcl    Unit regions of the three SRAM rows
# =============================================================================

# -----------------------------------------------------------------------------
# SRAM rows, by query
# -----------------------------------------------------------------------------
# The north row is the one nearest the north edge, the south row the one
# nearest the south edge, and the middle row holds the rest.
set north_row {}
set south_row {}
set middle_row {}
set tops {}
foreach inst $srams {
  lappend tops [lindex [box_um [$inst getBBox]] 3]
}
set north_edge [tcl::mathfunc::max {*}$tops]
set south_edge [tcl::mathfunc::min {*}$tops]
foreach inst $srams {
  set top [lindex [box_um [$inst getBBox]] 3]
  if {$top == $north_edge} {
    lappend north_row $inst
  } elseif {$top == $south_edge} {
    lappend south_row $inst
  } else {
    lappend middle_row $inst
  }
}

proc row_span {row} {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst $row {
    lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  list $x0 $y0 $x1 $y1
}
lassign [row_span $north_row]  north_x0 north_y north_x1 north_top
lassign [row_span $middle_row] middle_x0 middle_y middle_x1 middle_top
lassign [row_span $south_row]  south_x0 south_y south_x1 south_top

# -----------------------------------------------------------------------------
# Region boxes
# -----------------------------------------------------------------------------
# Wrapper bands lie along each SRAM's port-0 pins, below an R0 macro and above
# an MX one; their depth follows the wrapper's area.
set regions {}
set band_depth [dict create]
foreach inst $srams {
  set unit [dict get $sram_unit $inst]
  set pin_x0 1e9
  set pin_x1 -1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set pin_box [$iterm getBBox]
    set pin_x0 [expr {min($pin_x0, [$pin_box xMin] / double($dbu))}]
    set pin_x1 [expr {max($pin_x1, [$pin_box xMax] / double($dbu))}]
  }
  lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
  set x0 [expr {max($core_x0, min($pin_x0, $bx0))}]
  set x1 [expr {min($core_x1, $pin_x1 + $macro_halo)}]
  set depth [expr {max($wrapper_depth_min, [area_of $unit] / ($wrapper_fill * ($x1 - $x0)))}]
  dict set band_depth $inst $depth
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {$by1 + $macro_halo}]
    set y1 [expr {$y0 + $depth}]
  } else {
    set y1 [expr {$by0 - $macro_halo}]
    set y0 [expr {$y1 - $depth}]
  }
  dict set regions $unit [list [list $x0 $y0 $x1 $y1]]
}

proc deepest {row} {
  set depth 0.0
  foreach inst $row {
    set depth [expr {max($depth, [dict get $::band_depth $inst])}]
  }
  return $depth
}

# The west plaza spans the full core height up to the SRAM rows. In front
# of the west mouth of each channel its east edge is drawn back, so that the
# wires of the channel fan out over free rows before they reach dense logic.
# The edge is kept as slices {y0 y1 x}.
set plaza_x1  [expr {min($north_x0, $middle_x0, $south_x0) - $macro_halo}]
set channel_n [list $middle_top $north_y]
set channel_s [list $south_top $middle_y]
set cuts [list $core_y0 $core_y1]
foreach channel [list $channel_n $channel_s] {
  lassign $channel y0 y1
  lappend cuts [expr {$y0 - $mouth_margin}] [expr {$y1 + $mouth_margin}]
}
set cuts [lsort -real -unique $cuts]
set east_edge {}
foreach y0 [lrange $cuts 0 end-1] y1 [lrange $cuts 1 end] {
  set x $plaza_x1
  foreach channel [list $channel_n $channel_s] {
    lassign $channel cy0 cy1
    if {$y0 >= $cy0 - $mouth_margin - 1e-6 && $y1 <= $cy1 + $mouth_margin + 1e-6} {
      set x [expr {$x - $mouth_depth}]
    }
  }
  lappend east_edge [list $y0 $y1 $x]
}

# Boxes of a column from x0 to the plaza's east edge between y0 and y1
proc column {x0 y0 y1} {
  set boxes {}
  foreach slice $::east_edge {
    lassign $slice sy0 sy1 x1
    set by0 [expr {max($y0, $sy0)}]
    set by1 [expr {min($y1, $sy1)}]
    if {$by1 > $by0 && $x1 > $x0} {
      lappend boxes [list $x0 $by0 $x1 $by1]
    }
  }
  return $boxes
}

# The combiner reads all six SRAMs, so it takes the east edge of the plaza
# between the mouths of channels N and S, a little beyond each.
set combiner_y0 [expr {$south_top - $mouth_margin}]
set combiner_y1 [expr {$north_y + $mouth_margin}]
set combiner_x0 $plaza_x1
while {[box_area [column $combiner_x0 $combiner_y0 $combiner_y1]] < [area_of combiner] / $combiner_fill} {
  set combiner_x0 [expr {$combiner_x0 - 0.5}]
}
dict set regions combiner [column $combiner_x0 $combiner_y0 $combiner_y1]

# The rest of the plaza holds the sample FIFO, the timeline, the fingers,
# and the units that serve all fingers: the engine, which takes every
# finger's dumps and writes all six SRAMs, the allocator and the register
# file. The placer arranges them by their connections. A region of its own
# for the engine walled off the routes between the north and south parts of
# the plaza.
set plaza_boxes [list [list $core_x0 $core_y0 $combiner_x0 $core_y1]]
lappend plaza_boxes {*}[column $combiner_x0 $combiner_y1 $core_y1]
lappend plaza_boxes {*}[column $combiner_x0 $core_y0 $combiner_y0]
dict set regions plaza $plaza_boxes
set plaza_units [concat front engine allocator registers \
  [lsort -dictionary [lsearch -all -inline [dict keys $members] finger_*]]]

set region_units [dict create \
  plaza      $plaza_units \
  combiner   combiner]
dict for {inst unit} $sram_unit {
  dict set region_units $unit [list $unit]
}
