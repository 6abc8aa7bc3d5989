# =============================================================================
# spare_cells.tcl    Spare cell clusters over the placement regions
# =============================================================================

set db [ord::get_db]

# -----------------------------------------------------------------------------
# Cluster and count
# -----------------------------------------------------------------------------
set spare_tie [$db findMaster $tie_master]
set spare_cells {}
foreach name [concat $spare_logic_masters [list $spare_flop_master]] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  lappend spare_cells $master
}

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

set cluster_area  [master_area $spare_tie]
set cluster_width [$spare_tie getWidth]
foreach master $spare_cells {
  set cluster_area  [expr {$cluster_area + [master_area $master]}]
  set cluster_width [expr {$cluster_width + [$master getWidth]}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}
set cluster_count [expr {max(1, round($spare_area_fraction * $cell_area / $cluster_area))}]

# The clusters spread over the placement regions, or over the areas that
# the floorplan's region script names for them.
if {![info exists spare_regions]} {
  set spare_regions $regions
}

# Every region gets its share of the clusters by area, and at least one.
set region_area [dict create]
set total_area 0.0
dict for {name boxes} $spare_regions {
  set area [box_area $boxes]
  dict set region_area $name $area
  set total_area [expr {$total_area + $area}]
}
set region_clusters [dict create]
dict for {name area} $region_area {
  dict set region_clusters $name [expr {max(1, round($cluster_count * $area / $total_area))}]
}

# -----------------------------------------------------------------------------
# Grid points in each region
# -----------------------------------------------------------------------------
# The pitch shrinks until the region's boxes hold enough grid cells, and the
# clusters take every k-th of them, so that a narrow wrapper band still gets
# its clusters along its length.
proc grid_points {boxes count} {
  set pitch [expr {sqrt([box_area $boxes] / double($count))}]
  while {1} {
    set points {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set columns [expr {max(1, int(($x1 - $x0) / $pitch))}]
      set rows    [expr {max(1, int(($y1 - $y0) / $pitch))}]
      set step_x [expr {($x1 - $x0) / $columns}]
      set step_y [expr {($y1 - $y0) / $rows}]
      for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
          lappend points [list [expr {$x0 + ($column + 0.5) * $step_x}] [expr {$y0 + ($row + 0.5) * $step_y}] $box]
        }
      }
    }
    if {[llength $points] >= $count} {
      break
    }
    set pitch [expr {$pitch * 0.9}]
  }
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]]
  }
  return $picked
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------
# Each cluster stands in one row, centred on its grid point and kept inside
# its box where the box is wide enough. Every input takes the LO output of
# the cluster's own tie cell, and outputs stay open. The flip-flop's clock is
# tied too, so it stays out of the clock tree and of the scan chains.
# The flip-flop is the one cell left free to change, because the tree builder
# stops at a register that is marked dont_touch.
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set row_bottoms [lsort -integer [dict keys $row_orient]]
set row_y0     [lindex $row_bottoms 0]
set row_height [expr {[lindex $row_bottoms 1] - $row_y0}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x0_dbu [[$block getCoreArea] xMin]

set report_lines {}
set spare_area 0.0
set cluster 0
dict for {name boxes} $spare_regions {
  foreach point [grid_points $boxes [dict get $region_clusters $name]] {
    lassign $point x y box
    lassign $box bx0 by0 bx1 by1
    set x [expr {round(($x * $dbu - $cluster_width / 2.0))}]
    if {$bx1 * $dbu - $bx0 * $dbu >= $cluster_width} {
      set x [expr {min(max($x, round($bx0 * $dbu)), round($bx1 * $dbu) - $cluster_width)}]
    }
    set x [expr {$core_x0_dbu + (max($x, $core_x0_dbu) - $core_x0_dbu) / $site_width * $site_width}]
    set y [lindex $row_bottoms [expr {min([llength $row_bottoms] - 1, max(0, int(($y * $dbu - $row_y0) / $row_height)))}]]
    set orient [dict get $row_orient $y]

    set prefix ${spare_prefix}${cluster}
    set tie [odb::dbInst_create $block $spare_tie ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm LO] connect $low
    set cluster_insts [list $tie]
    set kinds [dict create]
    foreach master $spare_cells {
      set kind [regsub {_\d+$} [regsub {^.*__} [$master getName] {}] {}]
      if {[$master getName] eq $spare_flop_master} {
        set kind flop
      }
      set inst_name ${prefix}_${kind}
      if {[llength [lsearch -all $spare_logic_masters [$master getName]]] > 1} {
        dict incr kinds $kind
        append inst_name _[dict get $kinds $kind]
      }
      set inst [odb::dbInst_create $block $master $inst_name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
          $iterm connect $low
        }
      }
      lappend cluster_insts $inst
    }

    foreach inst $cluster_insts {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {[[$inst getMaster] getName] ne $spare_flop_master} {
        $inst setDoNotTouch 1
      }
      set area [master_area [$inst getMaster]]
      set spare_area [expr {$spare_area + $area}]
      lappend report_lines [format "%-24s %-28s %9.2f %9.2f  %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name]
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    $low setDoNotTouch 1
    incr cluster
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set figure [format "spare cells: %d clusters, %d cells, %.0f um2, %.2f %% of the cell area" \
  $cluster [llength $report_lines] $spare_area [expr {100.0 * $spare_area / ($cell_area + $spare_area)}]]
set channel [open $report_dir/spare_cells.rpt w]
puts $channel "Spare cells as placed after global placement, before legalization"
puts $channel [format "%-24s %-28s %9s %9s  %s" name master x y region]
puts $channel [join $report_lines \n]
puts $channel $figure
close $channel

puts $figure
dict for {name count} $region_clusters {
  puts [format "  %-12s %3d clusters" $name $count]
}
