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

# Boxes that no row crosses, such as the edge strips under the SRAMs, take
# no clusters.
source flow/free_sites.tcl
free_sites_init
dict for {name boxes} $spare_regions {
  set kept {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach row $::free_rows {
      lassign $row row_y row_x0 row_x1 site orient row_y1
      if {$row_y >= $y0 * $dbu && $row_y1 <= $y1 * $dbu && min($row_x1, $x1 * $dbu) - max($row_x0, $x0 * $dbu) >= $cluster_width} {
        lappend kept $box
        break
      }
    }
  }
  dict set spare_regions $name $kept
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
# Each cluster stands in one row, on the free sites nearest its grid point,
# and is held there (FIRM): the legalizer and the repairs of later stages
# place the other cells around it. The tie cell stands second, with a free
# site on each side for the implant rule npc.2, so that only the cluster's
# own cells border those sites. Every input takes the LO output of the
# cluster's own tie cell, and outputs stay open. The flip-flop's clock is
# tied too, so it stays out of the clock tree and of the scan chains.
# The flip-flop is the one cell left free to change, because the tree builder
# stops at a register that is marked dont_touch.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_sites [expr {$cluster_width / $site_width + 2}]

set report_lines {}
set spare_area 0.0
set cluster 0
set largest_shift 0.0
dict for {name boxes} $spare_regions {
  foreach point [grid_points $boxes [dict get $region_clusters $name]] {
    lassign $point grid_x grid_y
    lassign [free_sites_find $cluster_sites $grid_x $grid_y [list manhattan $grid_x $grid_y]] x y orient shift
    set largest_shift [expr {max($largest_shift, $shift)}]

    set prefix ${spare_prefix}${cluster}
    set tie [odb::dbInst_create $block $spare_tie ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm LO] connect $low
    set cluster_insts {}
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
    set cluster_insts [linsert $cluster_insts 1 $tie]

    foreach inst $cluster_insts {
      if {$inst eq $tie} {
        incr x $site_width
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if {[[$inst getMaster] getName] ne $spare_flop_master} {
        $inst setDoNotTouch 1
      }
      set area [master_area [$inst getMaster]]
      set spare_area [expr {$spare_area + $area}]
      lappend report_lines [format "%-24s %-28s %9.2f %9.2f  %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name]
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      if {$inst eq $tie} {
        incr x $site_width
      }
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
puts $channel "Spare cells as placed and held after global placement"
puts $channel [format "%-24s %-28s %9s %9s  %s" name master x y region]
puts $channel [join $report_lines \n]
puts $channel $figure
close $channel

puts $figure
puts [format "spare cells: clusters on free sites at most %.2f um from their grid points" $largest_shift]
dict for {name count} $region_clusters {
  puts [format "  %-12s %3d clusters" $name $count]
}
