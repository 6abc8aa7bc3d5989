# =============================================================================
# global_place.tcl    Unit regions, global placement and repair
# =============================================================================

source flow/settings.tcl
set stage_input 3_pdn.odb
source flow/read_design.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# -----------------------------------------------------------------------------
# SRAMs, by query
# -----------------------------------------------------------------------------
proc box_um {box} {
  set dbu $::dbu
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
       [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
# Each SRAM's wrapper is the level above the SRAM in its instance path. Its
# unit is named after the SRAM's finger index.
set wrapper_prefix {}
set sram_unit {}
foreach inst $srams {
  set path [string map {\\ ""} [$inst getName]]
  regexp $sram_index_pattern $path -> index
  dict set sram_unit $inst ram_$index
  dict set wrapper_prefix [string range $path 0 [string last . $path]] ram_$index
}

# Registers carry their unit's instance path.
set unit_of [dict create]
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  set name [string map {\\ ""} [$inst getName]]
  set unit ""
  if {[regexp $unit_finger $name -> finger]} {
    set unit finger_$finger
  } elseif {[regexp $unit_front $name]} {
    set unit front
  } elseif {[regexp $unit_engine $name]} {
    set unit engine
  } elseif {[regexp $unit_combiner $name]} {
    set unit combiner
  } elseif {[regexp $unit_allocator $name]} {
    set unit allocator
  } elseif {[regexp $unit_registers $name]} {
    set unit registers
  } else {
    dict for {prefix ram} $wrapper_prefix {
      if {[string first $prefix $name] == 0} {
        set unit $ram
        break
      }
    }
  }
  if {$unit eq ""} {
    lappend loose $inst
  } else {
    dict set unit_of $inst $unit
  }
}

# The logic between registers has no unit in its name. A cell joins the unit
# that most of its loads belong to, pass by pass backwards from the registers,
# since logic sits in the module of the register it feeds. Cells that still
# have none then join the unit of most of their neighbours. Nets wider than a
# bus fan-out are left out, so that clock, reset and broadcast nets pull no
# cell across the die.
proc vote {inst loads_only} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    if {$loads_only && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > $::join_fanout} continue
    foreach pin $pins {
      if {$pin eq $iterm} continue
      set other [$pin getInst]
      if {[dict exists $::unit_of $other]} {
        dict incr votes [dict get $::unit_of $other]
      }
    }
  }
  if {![dict size $votes]} {
    return ""
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

set pass 0
foreach loads_only {1 0} {
  while {[llength $loose] && $pass < $join_passes} {
    incr pass
    set joined {}
    set still {}
    foreach inst $loose {
      set unit [vote $inst $loads_only]
      if {$unit eq ""} {
        lappend still $inst
      } else {
        lappend joined $inst $unit
      }
    }
    if {![llength $joined]} break
    dict for {inst unit} $joined {
      dict set unit_of $inst $unit
    }
    set loose $still
  }
}

set members [dict create]
set member_area [dict create]
dict for {inst unit} $unit_of {
  set master [$inst getMaster]
  dict lappend members $unit $inst
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[dict exists $member_area $unit]} {
    set area [expr {$area + [dict get $member_area $unit]}]
  }
  dict set member_area $unit $area
}
set loose_area 0.0
foreach inst $loose {
  set master [$inst getMaster]
  set loose_area [expr {$loose_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Units: %d cells joined in %d passes, %d cells (%.0f um2) in none" \
  [dict size $unit_of] $pass [llength $loose] $loose_area]

proc area_of {units} {
  set total 0.0
  foreach unit $units {
    if {[dict exists $::member_area $unit]} {
      set total [expr {$total + [dict get $::member_area $unit]}]
    }
  }
  return $total
}

proc box_area {boxes} {
  set total 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set total [expr {$total + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $total
}

# -----------------------------------------------------------------------------
# Region boxes
# -----------------------------------------------------------------------------
# The floorplan's own script draws the regions: each region's boxes in
# regions, and the units that it holds in region_units.
source $region_script

# Drop empty boxes and regions without cells
dict for {name boxes} $regions {
  if {[area_of [dict get $region_units $name]] == 0.0} {
    dict unset regions $name
    continue
  }
  set kept {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 > 1.0 && $y1 - $y0 > 1.0} {
      lappend kept $box
    }
  }
  dict set regions $name $kept
}

puts "Regions"
dict for {name boxes} $regions {
  set area [area_of [dict get $region_units $name]]
  puts [format "  %-12s %9.0f um2 of cells in %9.0f um2  %5.1f %%  %s" $name $area [box_area $boxes] \
    [expr {100.0 * $area / [box_area $boxes]}] [dict get $region_units $name]]
  foreach box $boxes {
    puts [format "  %12s %8.1f %8.1f %8.1f %8.1f" "" {*}$box]
  }
}

# Regions must not overlap.
set names [dict keys $regions]
foreach first $names {
  foreach second [lrange $names [expr {[lsearch -exact $names $first] + 1}] end] {
    foreach a [dict get $regions $first] {
      lassign $a ax0 ay0 ax1 ay1
      foreach b [dict get $regions $second] {
        lassign $b bx0 by0 bx1 by1
        if {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6} {
          error "regions $first and $second overlap"
        }
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Regions and groups
# -----------------------------------------------------------------------------
dict for {name boxes} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                              [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach unit [dict get $region_units $name] {
    if {![dict exists $members $unit]} continue
    foreach inst [dict get $members $unit] {
      $group addInst $inst
    }
  }
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# Placement regions are closed to cells of no region, whatever their type,
# and buffers that the placer adds would join none. So the placer weights
# nets by timing but leaves the netlist alone, and repair follows below once
# the regions are gone.
# The placer packs a region to its target density wherever that suits the
# nets, so the combiner's valid bitmap and read muxes packed in the north of
# its column, where long north-south nets pass, and global routing overflowed
# there. Its cells are padded in the ratio of the placement density to a
# fill of combiner_pad_fill, so that padded they need more than the target
# density in the column, and the placer spreads them over all of it.
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set padding [dict create]
foreach inst [dict get $members combiner] {
  set sites [expr {[[$inst getMaster] getWidth] / $site_dbu}]
  set pad [expr {round(($place_density / $combiner_pad_fill - 1.0) * $sites)}]
  dict lappend padding [list [expr {$pad / 2}] [expr {$pad - $pad / 2}]] [sta::find_instance [$inst getName]]
}
set padded 0
dict for {sides cells} $padding {
  lassign $sides left right
  set_placement_padding -instances $cells -left $left -right $right
  incr padded [llength $cells]
}
if {[dict exists $regions combiner]} {
  puts [format "combiner: %d cells padded by %.2f, %.1f %% of the column without padding" $padded \
    [expr {$place_density / $combiner_pad_fill}] [expr {100.0 * [area_of combiner] / [box_area [dict get $regions combiner]]}]]
} else {
  puts [format "combiner: %d cells padded by %.2f, placed by their connections" $padded [expr {$place_density / $combiner_pad_fill}]]
}

if {![info exists place_timing_driven] || $place_timing_driven} {
  global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
} else {
  global_placement -density $place_density
}

# The exceptions for the lockup latches apply once the latches exist.
if {$::env(SCAN)} {
  source flow/scan_stitch.tcl
  read_constraints
} else {
  puts "WARNING: scan stitching left out (SCAN=0)"
}

if {$spare_area_fraction > 0} {
  source flow/spare_cells.tcl
}

# The regions have placed the logic. They are removed before repair, since a
# region is closed to every cell outside it, and the buffers of repair and of
# the clock tree belong to none.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# -----------------------------------------------------------------------------
# Port buffers and repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# Local density of every region after repair, counting all cells but taps
# whose centre lies in it
set used [dict create]
dict for {name boxes} $regions {
  dict set used $name 0.0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tap_master} continue
  set cell [$inst getBBox]
  set cx [expr {([$cell xMin] + [$cell xMax]) / 2.0 / $dbu}]
  set cy [expr {([$cell yMin] + [$cell yMax]) / 2.0 / $dbu}]
  dict for {name boxes} $regions {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        dict set used $name [expr {[dict get $used $name] + [$cell getDX] * [$cell getDY] / double($dbu * $dbu)}]
      }
    }
  }
}

set dense {}
puts "Region density after global placement and repair"
dict for {name boxes} $regions {
  set density [expr {[dict get $used $name] / [box_area $boxes]}]
  puts [format "  %-12s %5.1f %%" $name [expr {100 * $density}]]
  if {$density > $region_fill_limit} {
    lappend dense $name
  }
}
if {[llength $dense]} {
  error "regions over [expr {100 * $region_fill_limit}]% density: $dense"
}

check_constraints 4_global_place
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db      $build_dir/4_global_place.odb
write_def     $build_dir/4_global_place.def
write_verilog $build_dir/4_global_place.v
