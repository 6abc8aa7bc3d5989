# =============================================================================
# finish.tcl    Final database, netlist, parasitics and abstract
# =============================================================================

source flow/settings.tcl
source flow/clock_settings.tcl
set stage_input $::env(FINAL_INPUT)
set clock_tree_built 1
set with_typical_corner 1
source flow/read_corners.tcl
source flow/clock_procs.tcl
source flow/clock_report.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# -----------------------------------------------------------------------------
# Layout and netlists
# -----------------------------------------------------------------------------
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $handoff_dir/$::env(DESIGN).pwr.v

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# The grid makes supply pins of its met5 straps alone. The met4 straps become
# pins of the abstract too, so that a parent grid can land on either layer.
# They are added after the layout is written, which keeps them out of the
# DEF and the GDS.
set supply_pin_layers {met4 met5}
foreach net_name [list $power_net $ground_net] {
  set net   [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  set pin_layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }

  set strap_pin ""
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getName] ni $supply_pin_layers || [$layer getName] in $pin_layers} continue
      if {$strap_pin eq ""} {
        set strap_pin [odb::dbBPin_create $bterm]
        $strap_pin setPlacementStatus FIRM
      }
      odb::dbBox_create $strap_pin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
    }
  }
}
write_abstract_lef $handoff_dir/$::env(DESIGN).lef

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
foreach {corner rules} [list $slow_corner $::env(RC_RULES_SLOW) $typical_corner $::env(RC_RULES_TYPICAL) \
                             $fast_corner $::env(RC_RULES_FAST)] {
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/final.$corner.spef
}
read_corner_parasitics $build_dir/final

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set antenna_nets [antenna_violations $report_dir/8_final_antennas.rpt]

write_clock_report $report_dir/8_final_clocks.rpt
write_stage_report $report_dir/8_final.rpt 8_final [list antenna_nets $antenna_nets]
