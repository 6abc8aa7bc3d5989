# =============================================================================
# read_corners.tcl    Design in both modes at the slow and fast corners
# =============================================================================

set_thread_count $::env(THREADS)
source $::env(LAYOUT_HOOKS)

# The typical corner is loaded only where a stage reports clock slew.
set corner_libraries [list $slow_corner $::env(SLOW_LIB) $fast_corner $::env(FAST_LIB)]
if {[info exists with_typical_corner]} {
  lappend corner_libraries $typical_corner $::env(TYPICAL_LIB)
}
dict for {corner library} $corner_libraries {
  read_liberty $library
}
read_liberty $::env(SRAM_LIB)

read_db $build_dir/$stage_input
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Constraints and scenes
# -----------------------------------------------------------------------------
# Both modes are timed, so that the repairs also mend the hold paths of scan
# shift. The constraints count port budgets from the tree once it is built,
# so they are read again after every change to the tree. A constraint that
# matches nothing stops the stage.
set mode_constraints [dict create func $::env(FLOW_SDC) shift $::env(SHIFT_SDC)]
if {![info exists modes]} {
  set modes [dict keys $mode_constraints]
}

proc read_constraints {} {
  foreach mode $::modes {
    tee -variable sdc_messages [list read_sdc -mode $mode [dict get $::mode_constraints $mode]]
    set unmatched [regexp -all -line -inline {^.*(not found|lists is empty|matches nothing).*$} $sdc_messages]
    if {[llength $unmatched]} {
      error "constraints of $mode that match nothing:\n[join $unmatched \n]"
    }
  }
}

# Functional scenes take the corners' names, the others add the mode's name.
# The scenes stand before the constraints are read, because the port budgets
# count from the registers' arrival in each scene.
proc define_mode_scenes {mode} {
  set_mode $mode
  if {$mode eq "func"} {
    dict for {corner library} $::corner_libraries {
      define_scene $corner -mode func -liberty [list $library $::env(SRAM_LIB)]
    }
  } else {
    foreach corner [list $::slow_corner $::fast_corner] {
      define_scene ${mode}_$corner -mode $mode -liberty [list [dict get $::corner_libraries $corner] $::env(SRAM_LIB)]
    }
  }
  set_mode func
}
foreach mode $modes {
  define_mode_scenes $mode
}

if {[info exists clock_tree_built]} {
  set ::clock_tree_built $clock_tree_built
}
read_constraints

proc scene_names {} {
  lmap scene [sta::scenes] {$scene name}
}

# Parasitics of each corner, for both modes
proc read_corner_parasitics {stem} {
  foreach scene [scene_names] {
    read_spef -corner $scene $stem.[regsub {^shift_} $scene {}].spef
  }
}

# Nets that break the antenna rules, counted from the check's own summary
proc antenna_violations {report} {
  tee -variable text [list check_antennas -report_file $report]
  set count 0
  regexp {Found (\d+) net violations} $text -> count
  return $count
}

# Extraction at the slow and fast corners, written and read back. The
# parasitics that the extraction leaves in the session are not those that
# the timer reports at each scene.
proc write_extraction {stem} {
  foreach {corner rules} [list $::slow_corner $::env(RC_RULES_SLOW) $::fast_corner $::env(RC_RULES_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef $stem.$corner.spef
  }
  read_corner_parasitics $stem
}

# A routed layout, written and then extracted. The router's patches are
# lost by extraction, so the layout is written first.
proc write_routed_layout {stem} {
  write_db  $stem.odb
  write_def $stem.def
  write_extraction $stem
}

# -----------------------------------------------------------------------------
# Wires
# -----------------------------------------------------------------------------
# Estimates follow the slow corner's extraction rules, so that the group
# offsets and the SRAM clocks set on placed wires hold once routed.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_like_extraction $::env(RC_RULES_SLOW)
set_routing_layers -signal $signal_layers -clock $clock_layers
