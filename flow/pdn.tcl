# =============================================================================
# pdn.tcl    Power grid over logic and SRAMs
# =============================================================================

source flow/settings.tcl
set stage_input 2_floorplan.odb
source flow/read_design.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------
add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# -----------------------------------------------------------------------------
# Logic grid
# -----------------------------------------------------------------------------
# The met5 straps run out to the die edge, where their ends become the
# supply pins on the east and west edges.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
# A floorplan with turned SRAMs takes the met5 straps in pairs, which lie
# over the turned SRAMs' supply sides (the floorplan places them so).
if {[info exists met5_pair_spacing]} {
  add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset \
    -spacing $met5_pair_spacing -extend_to_boundary
} else {
  add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------
# Only the logic grid's met5 straps cross the SRAMs. The macro grid joins
# them to each SRAM's met4 supply rails.
define_pdn_grid -name sram -macro -cells $sram_master -halo $sram_grid_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 9]"
}

check_power_grid -net $power_net  -error_file $report_dir/3_pdn_${power_net}.rpt
check_power_grid -net $ground_net -error_file $report_dir/3_pdn_${ground_net}.rpt
puts "power grid: every supply pin connected"

write_db  $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
