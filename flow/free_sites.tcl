# =============================================================================
# free_sites.tcl    Free row sites for cells placed ahead of legalization
# =============================================================================

# Rows, and the sites that fixed cells hold in each, in site units. A cell
# set here is legal on its own, and the legalizer places the movable cells
# around it.
proc free_sites_init {} {
  set block [ord::get_db_block]
  set ::free_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    lappend ::free_rows [list [$box yMin] [$box xMin] [$box xMax] $site [$row getOrient] [$box yMax]]
  }
  set ::free_rows [lsort -integer -index 0 $::free_rows]
  set ::free_rows_at [dict create]
  set index 0
  foreach row $::free_rows {
    dict lappend ::free_rows_at [lindex $row 0] $index
    incr index
  }
  set ::free_taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    free_sites_take [$inst getBBox]
  }
}

proc free_sites_take {box} {
  lassign [lindex $::free_rows 0] y0 x0 x1 site orient y1
  set height [expr {$y1 - $y0}]
  set first_y [expr {$y0 + max(0, ([$box yMin] - $y0) / $height) * $height}]
  for {set y $first_y} {$y < [$box yMax]} {incr y $height} {
    if {![dict exists $::free_rows_at $y]} continue
    foreach index [dict get $::free_rows_at $y] {
      lassign [lindex $::free_rows $index] row_y x0 x1 site orient y1
      if {$y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        set first [expr {max(0, ([$box xMin] - $x0) / $site)}]
        set last  [expr {([$box xMax] - $x0 + $site - 1) / $site}]
        dict lappend ::free_taken $index [list $first $last]
      }
    }
  }
}

# The spot of a cell run of width sites whose cost, by the given command on
# its centre in um, is least. Rows are searched in a widening band around y,
# and costs are never below the distance in y, so the first band whose best
# cost lies within it holds the best spot.
proc free_sites_find {width x y cost_command} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band 20.0
  while {1} {
    set best {}
    set index -1
    foreach row $::free_rows {
      incr index
      lassign $row row_y x0 x1 site orient
      set centre_y [expr {($row_y + [lindex $row 5]) / 2.0 / $dbu}]
      if {abs($centre_y - $y) > $band} continue
      set sites [expr {($x1 - $x0) / $site}]
      set taken [lsort -integer -index 0 [expr {[dict exists $::free_taken $index] ? [dict get $::free_taken $index] : {}}]]
      lappend taken [list $sites $sites]
      set start 0
      foreach span $taken {
        lassign $span first last
        if {$first - $start >= $width} {
          set want [expr {round(($x * $dbu - $x0) / double($site) - $width / 2.0)}]
          set at [expr {min(max($want, $start), $first - $width)}]
          set centre_x [expr {($x0 + ($at + $width / 2.0) * $site) / $dbu}]
          set cost [{*}$cost_command $centre_x $centre_y]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $index $at]
          }
        }
        set start [expr {max($start, $last)}]
      }
    }
    if {[llength $best] && [lindex $best 0] <= $band} {
      break
    }
    if {$band > 1e5} {
      if {![llength $best]} {
        error "free sites: no room for $width sites"
      }
      break
    }
    set band [expr {$band * 2.0}]
  }
  lassign $best cost index at
  lassign [lindex $::free_rows $index] row_y x0 x1 site orient
  dict lappend ::free_taken $index [list $at [expr {$at + $width}]]
  list [expr {$x0 + $at * $site}] $row_y $orient $cost
}

proc manhattan {to_x to_y x y} {
  expr {abs($x - $to_x) + abs($y - $to_y)}
}
