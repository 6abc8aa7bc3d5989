# =============================================================================
# regions8.tcl    Unit regions of the derivative's SRAM arrangements
# =============================================================================

# -----------------------------------------------------------------------------
# Wrapper bands
# -----------------------------------------------------------------------------
# Each wrapper lies in a band along its SRAM's port-0 pins, whose side
# follows the orientation: south of an R0 macro, north of an MX one, east of
# an R90 one and west of an R270 one. The band's depth follows the wrapper's
# area.
set port0_side [dict create R0 S MX N R90 E R270 W]
set regions {}
foreach inst $srams {
  set unit [dict get $sram_unit $inst]
  set side [dict get $port0_side [$inst getOrient]]
  lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
  set lo 1e9
  set hi -1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set on_side [switch $side {
      S {expr {$py0 <= $by0 + 1.0}}
      N {expr {$py1 >= $by1 - 1.0}}
      E {expr {$px1 >= $bx1 - 1.0}}
      W {expr {$px0 <= $bx0 + 1.0}}
    }]
    if {!$on_side} continue
    if {$side in {S N}} {
      set lo [expr {min($lo, $px0)}]
      set hi [expr {max($hi, $px1)}]
    } else {
      set lo [expr {min($lo, $py0)}]
      set hi [expr {max($hi, $py1)}]
    }
  }
  set lo [expr {$lo - $macro_halo}]
  set hi [expr {$hi + $macro_halo}]
  set depth [expr {max($wrapper_depth_min, [area_of $unit] / ($wrapper_fill * ($hi - $lo)))}]
  switch $side {
    S {set box [list $lo [expr {$by0 - $macro_halo - $depth}] $hi [expr {$by0 - $macro_halo}]]}
    N {set box [list $lo [expr {$by1 + $macro_halo}] $hi [expr {$by1 + $macro_halo + $depth}]]}
    E {set box [list [expr {$bx1 + $macro_halo}] $lo [expr {$bx1 + $macro_halo + $depth}] $hi]}
    W {set box [list [expr {$bx0 - $macro_halo - $depth}] $lo [expr {$bx0 - $macro_halo}] $hi]}
  }
  lassign $box x0 y0 x1 y1
  dict set regions $unit [list [list [expr {max($core_x0, $x0)}] [expr {max($core_y0, $y0)}] \
                                     [expr {min($core_x1, $x1)}] [expr {min($core_y1, $y1)}]]]
  puts [format "  %-8s %s side, band %.1f um deep" $unit $side $depth]
}

# -----------------------------------------------------------------------------
# Units at their pins
# -----------------------------------------------------------------------------
# A unit taken out of its parent by instance name stands at a core edge,
# along the pins that it serves and a mouth margin beyond them, as deep as
# its area needs.
proc edge_region {unit parent pattern pins edge} {
  global members member_area regions
  set cells {}
  foreach inst [dict get $members $parent] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend cells $inst
    }
  }
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
  }
  dict set members $unit $cells
  dict set member_area $unit $area
  dict set members $parent [lmap inst [dict get $members $parent] {
    if {$inst in $cells} continue
    set inst
  }]
  dict set member_area $parent [expr {[dict get $member_area $parent] - $area}]

  set lo 1e9
  set hi -1e9
  foreach bterm [$::block getBTerms] {
    if {![string match $pins [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      lassign [box_um [$bpin getBBox]] px0 py0 px1 py1
      if {$edge eq "east"} {
        set lo [expr {min($lo, $py0)}]
        set hi [expr {max($hi, $py1)}]
      } else {
        set lo [expr {min($lo, $px0)}]
        set hi [expr {max($hi, $px1)}]
      }
    }
  }
  if {$edge eq "east"} {
    set lo [expr {max($::core_y0, $lo - $::mouth_margin)}]
    set hi [expr {min($::core_y1, $hi + $::mouth_margin)}]
  } else {
    set lo [expr {max($::core_x0, $lo - $::mouth_margin)}]
    set hi [expr {min($::core_x1, $hi + $::mouth_margin)}]
  }
  set depth [expr {max($::wrapper_depth_min, $area / ($::search_input_fill * ($hi - $lo)))}]
  switch $edge {
    east  {set box [list [expr {$::core_x1 - $depth}] $lo $::core_x1 $hi]}
    north {set box [list $lo [expr {$::core_y1 - $depth}] $hi $::core_y1]}
  }
  dict set regions $unit [list $box]
  puts [format "  %s %d cells, %.1f um deep at the %s edge" $unit [llength $cells] $depth $edge]
}

# The registers that take the searcher's report from the srch_ pins stand
# at the east edge, beside those pins, before the report travels to the
# allocator.
edge_region search_input allocator $search_input_pattern srch_* east

# The AHB slave stands under the AHB pins on the north edge.
edge_region ahb registers $ahb_pattern ahb_* north

# -----------------------------------------------------------------------------
# Plaza and combiner
# -----------------------------------------------------------------------------
# Placed by their connections alone, the fingers, the engine and the
# combiner spread over the whole core, differently in every run, and a
# finger's paths spanned 1.3 mm. With the pairs the combiner takes the
# band's east end, where the east pairs' buses leave their gap, beside the
# sym_ pins, and every other unit holds to one plaza region: the west plaza
# and the band up to the combiner. The gaps stay out of it: logic there
# reached the plaza over the SRAMs on met5 and crowded the strip above the
# north row (run record R16). The cross of candidate (d) is held in the
# same way, with the combiner at the crossing. Other arrangements leave the
# combiner to its connections, padded as in the block.
set region_units [dict create search_input search_input ahb ahb]
if {$sram_pattern eq "pairs"} {
  set columns [lsort -real -unique [lmap inst $srams {lindex [box_um [$inst getBBox]] 0}]]
  set tops    [lsort -real -unique [lmap inst $srams {lindex [box_um [$inst getBBox]] 3}]]
  set bottoms [lsort -real -unique [lmap inst $srams {lindex [box_um [$inst getBBox]] 1}]]
  set band_y0 [expr {[lindex $tops 0] + $macro_halo}]
  set band_y1 [expr {[lindex $bottoms end] - $macro_halo}]
  set plaza_x1 [expr {[lindex $columns 0] - $macro_halo}]

  lassign [lindex [dict get $regions search_input] 0] sx0 sy0 sx1 sy1
  set combiner_x1 [expr {$sx0 - $macro_halo}]
  set combiner_x0 [expr {$combiner_x1 - [area_of combiner] / $combiner_fill / ($band_y1 - $band_y0)}]
  dict set regions combiner [list [list $combiner_x0 $band_y0 $combiner_x1 $band_y1]]
  dict set region_units combiner combiner

  # The AHB slave's region lies in the plaza's north-west corner.
  lassign [lindex [dict get $regions ahb] 0] ax0 ay0 ax1 ay1
  set ax1 [expr {min($ax1, $plaza_x1)}]
  dict set regions ahb [list [list $ax0 $ay0 $ax1 $ay1]]
  set plaza_boxes [list [list $core_x0 $core_y0 $plaza_x1 $ay0] [list $plaza_x1 $band_y0 $combiner_x0 $band_y1]]
  if {$plaza_x1 - $ax1 > 1.0} {
    lappend plaza_boxes [list $ax1 $ay0 $plaza_x1 $core_y1]
  }
  if {$ax0 - $core_x0 > 1.0} {
    lappend plaza_boxes [list $core_x0 $ay0 $ax0 $core_y1]
  }
  dict set regions plaza $plaza_boxes
  dict set region_units plaza [concat front engine registers allocator \
    [lsort -dictionary [lsearch -all -inline [dict keys $members] finger_*]]]
  puts [format "  plaza in %d boxes, combiner %.1f to %.1f um in the band" [llength $plaza_boxes] $combiner_x0 $combiner_x1]
} elseif {$sram_pattern eq "cross"} {
  set lefts   [lsort -real -unique [lmap inst $srams {lindex [box_um [$inst getBBox]] 0}]]
  set rights  [lsort -real -unique [lmap inst $srams {lindex [box_um [$inst getBBox]] 2}]]
  set tops    [lsort -real -unique [lmap inst $srams {lindex [box_um [$inst getBBox]] 3}]]
  set bottoms [lsort -real -unique [lmap inst $srams {lindex [box_um [$inst getBBox]] 1}]]
  set column_x0 [expr {[lindex $rights 1] + $macro_halo}]
  set column_x1 [expr {[lindex $lefts 2] - $macro_halo}]
  set band_y0 [expr {[lindex $tops 0] + $macro_halo}]
  set band_y1 [expr {[lindex $bottoms end] - $macro_halo}]
  set centre_x [expr {($column_x0 + $column_x1) / 2.0}]
  set centre_y [expr {($band_y0 + $band_y1) / 2.0}]

  # The searcher's input registers join the combiner at the centre, so that
  # no clock sink stands at the far east end of the band.
  dict unset regions search_input
  set combiner_units {combiner search_input}

  # clk_core's test clock mux stands at the centre, so that the tree builder
  # roots the tree there and the trunk from the north pins runs straight
  # down the column. Placed by its connections it stood above the north-west
  # pair, and the trunk ran 730 um west before the tree came back east.
  set root_cells [lmap iterm [[[$block findBTerm $root_clock_pin] getNet] getITerms] {$iterm getInst}]
  set root_area 0.0
  foreach inst $root_cells {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set root_area [expr {$root_area + $area}]
    dict for {unit cells} $members {
      set at [lsearch -exact $cells $inst]
      if {$at < 0} continue
      dict set members $unit [lreplace $cells $at $at]
      dict set member_area $unit [expr {[dict get $member_area $unit] - $area}]
    }
  }
  dict set members clock_root $root_cells
  dict set member_area clock_root $root_area

  # AHB slave at the column's north end
  lassign [lindex [dict get $regions ahb] 0] ax0 ay0 ax1 ay1
  set ax0 [expr {max($ax0, $column_x0)}]
  set ax1 [expr {min($ax1, $column_x1)}]
  dict set regions ahb [list [list $ax0 $ay0 $ax1 $ay1]]

  # The four fingers of each side hold to that side's arm of the band and
  # a strip of the column beside it over the full height, which meet at
  # the crossing. Held to the whole cross, a finger spread over up to 1.7
  # mm, so that its clock gates were copied into 475 regions; held to
  # quarters whose two parts lay apart, their nets crossed the centre and
  # the global route overflowed there. The middle of the column takes the
  # engine at the north, the combiner at the band and the other shared
  # units at the south, all at the fingers' fill.
  set finger_units [lsort -dictionary [lsearch -all -inline [dict keys $members] finger_*]]
  set shared_units {front registers allocator}
  set column_height [expr {$ay0 - $core_y0}]
  set combiner_room [expr {[area_of $combiner_units] / $combiner_fill}]
  set open_room [expr {($column_x0 - $core_x0 + $core_x1 - $column_x1) * ($band_y1 - $band_y0) \
    + ($column_x1 - $column_x0) * $column_height - $combiner_room}]
  set fill [expr {[area_of [concat engine $shared_units $finger_units]] / $open_room}]

  set side_units [dict create west {} east {}]
  dict for {inst ram} $sram_unit {
    lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
    dict lappend side_units [expr {($bx0 + $bx1) / 2.0 < $centre_x ? "west" : "east"}] finger_[string range $ram 4 end]
  }
  set west_room [expr {[area_of [dict get $side_units west]] / $fill - ($column_x0 - $core_x0) * ($band_y1 - $band_y0)}]
  set east_room [expr {[area_of [dict get $side_units east]] / $fill - ($core_x1 - $column_x1) * ($band_y1 - $band_y0)}]
  set middle_x0 [expr {$column_x0 + max(0.0, $west_room) / $column_height}]
  set middle_x1 [expr {$column_x1 - max(0.0, $east_room) / $column_height}]
  set middle_width [expr {$middle_x1 - $middle_x0}]
  dict set regions fingers_west [list [list $core_x0 $band_y0 $column_x0 $band_y1] [list $column_x0 $core_y0 $middle_x0 $ay0]]
  dict set region_units fingers_west [lsort -dictionary [dict get $side_units west]]
  dict set regions fingers_east [list [list $column_x1 $band_y0 $core_x1 $band_y1] [list $middle_x1 $core_y0 $column_x1 $ay0]]
  dict set region_units fingers_east [lsort -dictionary [dict get $side_units east]]

  set engine_y0 [expr {$ay0 - [area_of engine] / $fill / $middle_width}]
  set shared_y1 [expr {$core_y0 + [area_of $shared_units] / $fill / $middle_width}]
  dict set regions engine [list [list $middle_x0 $engine_y0 $middle_x1 $ay0]]
  dict set region_units engine engine
  set plaza_boxes [list [list $middle_x0 $core_y0 $middle_x1 $shared_y1]]
  if {$ax0 - $column_x0 > 1.0} {
    lappend plaza_boxes [list $column_x0 $ay0 $ax0 $core_y1]
  }
  if {$column_x1 - $ax1 > 1.0} {
    lappend plaza_boxes [list $ax1 $ay0 $column_x1 $core_y1]
  }
  dict set regions plaza $plaza_boxes
  dict set region_units plaza $shared_units

  # The mux's own box at the centre, cut out of the combiner
  set root_size 30.0
  set root_x0 [expr {$centre_x - $root_size / 2.0}]
  set root_x1 [expr {$centre_x + $root_size / 2.0}]
  set root_y0 [expr {$centre_y - $root_size / 2.0}]
  set root_y1 [expr {$centre_y + $root_size / 2.0}]
  dict set regions clock_root [list [list $root_x0 $root_y0 $root_x1 $root_y1]]
  dict set region_units clock_root clock_root
  dict set regions combiner [list [list $middle_x0 $shared_y1 $root_x0 $engine_y0] [list $root_x1 $shared_y1 $middle_x1 $engine_y0] \
                                  [list $root_x0 $shared_y1 $root_x1 $root_y0] [list $root_x0 $root_y1 $root_x1 $engine_y0]]
  dict set region_units combiner $combiner_units
  puts [format "  fingers west of %.1f um and east of %.1f um at %.1f %%, combiner %.1f to %.1f um between the engine and the other shared units" \
    $middle_x0 $middle_x1 [expr {100.0 * $fill}] $shared_y1 $engine_y0]
}
dict for {inst unit} $sram_unit {
  dict set region_units $unit [list $unit]
}

# -----------------------------------------------------------------------------
# Spare cell areas
# -----------------------------------------------------------------------------
# Most logic is placed outside the regions, so the spare clusters spread
# over all the core that the SRAMs and their halos leave: the core is cut
# at the SRAM edges into columns, and each column into its free spans.
set cuts [list $core_x0 $core_x1]
set blocked {}
foreach inst $srams {
  lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
  set box [list [expr {$bx0 - $macro_halo}] [expr {$by0 - $macro_halo}] [expr {$bx1 + $macro_halo}] [expr {$by1 + $macro_halo}]]
  lappend blocked $box
  lappend cuts [expr {max($core_x0, [lindex $box 0])}] [expr {min($core_x1, [lindex $box 2])}]
}
set cuts [lsort -real -unique $cuts]
set free_boxes {}
foreach x0 [lrange $cuts 0 end-1] x1 [lrange $cuts 1 end] {
  if {$x1 - $x0 < 1.0} continue
  set spans [list [list $core_y0 $core_y1]]
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 <= $x0 || $bx0 >= $x1} continue
    set kept {}
    foreach span $spans {
      lassign $span s0 s1
      if {$by1 <= $s0 || $by0 >= $s1} {
        lappend kept $span
        continue
      }
      if {$by0 > $s0} {
        lappend kept [list $s0 $by0]
      }
      if {$by1 < $s1} {
        lappend kept [list $by1 $s1]
      }
    }
    set spans $kept
  }
  foreach span $spans {
    lassign $span s0 s1
    if {$s1 - $s0 >= 1.0} {
      lappend free_boxes [list $x0 $s0 $x1 $s1]
    }
  }
}
set spare_regions [dict create logic $free_boxes]
