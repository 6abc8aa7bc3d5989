# =============================================================================
# layout_hooks.tcl    laypnr's own commands, called by the layout flow
# =============================================================================

# -----------------------------------------------------------------------------
# Estimates and repairs
# -----------------------------------------------------------------------------
# Placed-wire estimates follow an extraction rules file.
proc estimate_like_extraction {rules} {
  set_extraction_rules_file -flow $rules
}

# laypnr's repairs also cure nets that switching neighbours could throw,
# which no limit of the block asks for. At one large block that took 17,000
# buffers and overflowed the router, so the cures stay off.
proc repair_without_noise_cures {} {
  set_signoff_parts -noise_cures 0
}

# Repair of slew and load also on the nets of ports under case analysis,
# which it otherwise leaves with all their loads
proc repair_case_ports {} {
  repair_design -case_ports
}

# Annealing of a legal placement for wire length and room for routes
proc improve_for_routes {effort} {
  improve_placement -effort $effort
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Without -max_skew the tree builder spends skew on timing. -load_ratio
# scales the slew that the upper levels aim at, and -max_sink_slew bounds it
# at the registers.
proc cts_tool_options {max_skew load_ratio sink_slew} {
  list -max_skew $max_skew -load_ratio $load_ratio -max_sink_slew $sink_slew
}

# -----------------------------------------------------------------------------
# Router rules
# -----------------------------------------------------------------------------
# Minimum hole areas that the technology LEF leaves out, given to the router
# and its checker as a LEF of further rules. The database keeps them, so the
# later stages route and check to them too.
proc read_min_hole_areas {areas lef} {
  set file [open $lef w]
  puts $file "VERSION 5.8 ;"
  dict for {layer area} $areas {
    puts $file "LAYER $layer\n  TYPE ROUTING ;\n  MINENCLOSEDAREA $area ;\nEND $layer"
  }
  puts $file "END LIBRARY"
  close $file
  read_rule_lef $lef
}

# -----------------------------------------------------------------------------
# Routed checks
# -----------------------------------------------------------------------------
# Router markers counted afresh, and opens and shorts traced by metal
proc routed_faults {drc_report} {
  tee -variable text [list detailed_route -check_only -output_drc $drc_report -verbose 1]
  set markers 0
  foreach {line count} [regexp -all -inline {Number of violations = (\d+)} $text] {
    set markers $count
  }
  dict create drc_violations $markers wiring_faults [check_wiring]
}

# -----------------------------------------------------------------------------
# Routed repairs
# -----------------------------------------------------------------------------
# Slew, capacitance and setup repaired on extracted parasitics of the routed
# layout, routed and extracted again after each round; a round that makes
# things worse is undone. Hold is left to the earlier stages, because one
# extraction serves every corner here. Every net is extracted exactly.
proc repair_on_extraction {rules rounds} {
  repair_routed_timing -rounds $rounds -extract_args [list -ext_model_file $rules -exact] -skip_hold
}

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------
# By default the router's timer takes a gate whose inputs carry one signal as
# switching them together, which takes about 30 ps off early delays at the
# slow corner. The open timer that reads the views times each input alone,
# so the views are written the same way.
proc time_inputs_alone {} {
  set_joint_inputs 0
}
