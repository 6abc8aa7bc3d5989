# =============================================================================
# floorplan_common.tcl    Netlist check, scan flops, sizes and SRAM check
# =============================================================================

# The scan inputs of the flip-flops are timed only once the chains are
# stitched, so the synthesized netlist is checked before scan replacement.
check_constraints 2_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_down {value step {origin 0.0}} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}
proc snap_up {value step {origin 0.0}} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

# -----------------------------------------------------------------------------
# Scan replacement
# -----------------------------------------------------------------------------
# Scan flops are larger than plain ones, so they go in before the outline is
# sized from the cell area.
if {$::env(SCAN)} {
  source flow/scan_replace.tcl
} else {
  puts "WARNING: scan replacement left out (SCAN=0)"
}

# -----------------------------------------------------------------------------
# Cell area, SRAMs and site
# -----------------------------------------------------------------------------
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

set sram_view   [$db findMaster $sram_master]
set sram_width  [expr {[$sram_view getWidth] / double($dbu)}]
set sram_height [expr {[$sram_view getHeight] / double($dbu)}]
set sram_count  [llength $srams]
if {$sram_count != 2 * $fingers_per_bank} {
  error "found $sram_count SRAMs of $sram_master, expected [expr {2 * $fingers_per_bank}]"
}

foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# -----------------------------------------------------------------------------
# Core area
# -----------------------------------------------------------------------------
# The outline is the frozen one of the specification's section 6.1: the
# routed standard-cell area at RTL freeze, taps included, at the target
# utilization, plus the SRAM footprints. Each floorplan shapes it to the
# core aspect ratio in its own way.
set free_area [expr {$frozen_routed_area / $target_utilization}]
set sram_area [expr {$sram_count * $sram_width * $sram_height}]
set core_area [expr {$free_area + $sram_area}]

# -----------------------------------------------------------------------------
# SRAM placement check
# -----------------------------------------------------------------------------
# Faults of the SRAMs listed by name and planned orientation: each must lie
# inside the core, on the site grid, in its planned orientation, and at
# least the macro gap away from every other SRAM.
proc sram_faults {placed} {
  global block dbu core_x0 core_y0 core_x1 core_y1 site_width macro_gap
  set faults {}
  set checked {}
  foreach entry $placed {
    lassign $entry name orientation
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
      lappend faults "$name lies outside the core"
    }
    set column [expr {($x0 - $core_x0) / $site_width}]
    if {abs($column - round($column)) > 1e-6} {
      lappend faults "$name is off the site grid"
    }
    if {[$inst getOrient] ne $orientation} {
      lappend faults "$name is [$inst getOrient], planned $orientation"
    }
    foreach other $checked {
      lassign $other other_name ox0 oy0 ox1 oy1
      set apart_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
      set apart_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
      if {max($apart_x, $apart_y) < $macro_gap - 1e-6} {
        lappend faults "$name and $other_name are [format %.2f [expr {max($apart_x, $apart_y)}]] um apart"
      }
    }
    lappend checked [list $name $x0 $y0 $x1 $y1]
  }
  return $faults
}
