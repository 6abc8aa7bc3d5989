# =============================================================================
# read_design.tcl    Views, design and constraints for a stage
# =============================================================================

set_thread_count $::env(THREADS)

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)

if {$stage_input eq "netlist"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_verilog $build_dir/1_synth.v
  link_design $::env(DESIGN)
} else {
  read_db $build_dir/$stage_input
}

set_dont_use $::env(DONT_USE_CELLS)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# A constraint whose object list matches nothing only warns in the timer, so
# the stage stops here on those warnings. Stages that add cells named in the
# constraints read them again.
proc read_constraints {} {
  tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]
  set unmatched [regexp -all -line -inline {^.*(not found|lists is empty|matches nothing).*$} $sdc_messages]
  if {[llength $unmatched]} {
    error "constraints that match nothing:\n[join $unmatched \n]"
  }
}
read_constraints

# Every endpoint must be timed. The full constraint check goes to a report.
proc check_constraints {stage} {
  set report $::report_dir/${stage}_check_setup.rpt
  set endpoints $::report_dir/${stage}_unconstrained.rpt
  check_setup -verbose > $report
  check_setup -verbose -unconstrained_endpoints > $endpoints
  set channel [open $endpoints]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    error "unconstrained endpoints:\n$text"
  }
  puts "constraints: every endpoint is timed"
}

# -----------------------------------------------------------------------------
# Wires
# -----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage_input ne "netlist"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
