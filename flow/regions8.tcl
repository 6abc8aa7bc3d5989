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
# Searcher input registers
# -----------------------------------------------------------------------------
# The registers that take the searcher's report from the srch_ pins stand
# at the east edge, beside those pins, before the report travels to the
# allocator.
set search_cells {}
foreach inst [dict get $members allocator] {
  if {[regexp $search_input_pattern [string map {\\ ""} [$inst getName]]]} {
    lappend search_cells $inst
  }
}
set search_area 0.0
foreach inst $search_cells {
  set master [$inst getMaster]
  set search_area [expr {$search_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
dict set members search_input $search_cells
dict set member_area search_input $search_area
dict set members allocator [lmap inst [dict get $members allocator] {
  if {$inst in $search_cells} continue
  set inst
}]
dict set member_area allocator [expr {[dict get $member_area allocator] - $search_area}]

set pin_y0 1e9
set pin_y1 -1e9
foreach bterm [$block getBTerms] {
  if {![string match srch_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    lassign [box_um [$bpin getBBox]] px0 py0 px1 py1
    set pin_y0 [expr {min($pin_y0, $py0)}]
    set pin_y1 [expr {max($pin_y1, $py1)}]
  }
}
set search_y0 [expr {$pin_y0 - $mouth_margin}]
set search_y1 [expr {$pin_y1 + $mouth_margin}]
set search_width [expr {max($wrapper_depth_min, $search_area / ($search_input_fill * ($search_y1 - $search_y0)))}]
dict set regions search_input [list [list [expr {$core_x1 - $search_width}] $search_y0 $core_x1 $search_y1]]
puts [format "  search_input %d cells, %.1f um deep at the east edge" [llength $search_cells] $search_width]

# -----------------------------------------------------------------------------
# AHB slave
# -----------------------------------------------------------------------------
# The AHB slave stands under the AHB pins on the north edge.
set ahb_cells {}
foreach inst [dict get $members registers] {
  if {[regexp $ahb_pattern [string map {\\ ""} [$inst getName]]]} {
    lappend ahb_cells $inst
  }
}
set ahb_area 0.0
foreach inst $ahb_cells {
  set master [$inst getMaster]
  set ahb_area [expr {$ahb_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
dict set members ahb $ahb_cells
dict set member_area ahb $ahb_area
dict set members registers [lmap inst [dict get $members registers] {
  if {$inst in $ahb_cells} continue
  set inst
}]
dict set member_area registers [expr {[dict get $member_area registers] - $ahb_area}]

set pin_x0 1e9
set pin_x1 -1e9
foreach bterm [$block getBTerms] {
  if {![string match ahb_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    lassign [box_um [$bpin getBBox]] px0 py0 px1 py1
    set pin_x0 [expr {min($pin_x0, $px0)}]
    set pin_x1 [expr {max($pin_x1, $px1)}]
  }
}
set ahb_x0 [expr {max($core_x0, $pin_x0 - $mouth_margin)}]
set ahb_x1 [expr {$pin_x1 + $mouth_margin}]
set ahb_depth [expr {max($wrapper_depth_min, $ahb_area / ($search_input_fill * ($ahb_x1 - $ahb_x0)))}]
dict set regions ahb [list [list $ahb_x0 [expr {$core_y1 - $ahb_depth}] $ahb_x1 $core_y1]]
puts [format "  ahb %d cells, %.1f um deep under the north pins" [llength $ahb_cells] $ahb_depth]

# -----------------------------------------------------------------------------
# Plaza and combiner of the pairs
# -----------------------------------------------------------------------------
# Placed by their connections alone, the fingers, the engine and the
# combiner spread over the whole core, differently in every run, and a
# finger's paths spanned 1.3 mm. With the pairs the combiner takes the
# band's east end, where the east pairs' buses leave their gap, beside the
# sym_ pins, and every other unit holds to one plaza region: the west plaza
# and the band up to the combiner. The gaps stay out of it: logic there
# reached the plaza over the SRAMs on met5 and crowded the strip above the
# north row (run record R16). Other arrangements leave the combiner to its
# connections, padded as in the block.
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
