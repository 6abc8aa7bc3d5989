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
# The layout timer leaves untimed a path that starts at an input port with no
# input delay, even under a set_max_delay, which the sign-off timer does time.
# Such an endpoint is accepted only when every source behind it is a port in
# the constraints' asynchronous_inputs that a set_max_delay bounds on all its
# paths. The bounds are read back from the timer's own copy of the
# constraints, not from the file.
proc check_constraints {stage} {
  set report $::report_dir/${stage}_check_setup.rpt
  set endpoints $::report_dir/${stage}_unconstrained.rpt
  check_setup -verbose > $report
  check_setup -verbose -unconstrained_endpoints > $endpoints
  set channel [open $endpoints]
  set untimed {}
  foreach line [split [read $channel] \n] {
    if {[string match " *" $line] && [string trim $line] ne ""} {
      lappend untimed [string trim $line]
    }
  }
  close $channel
  if {![llength $untimed]} {
    puts "constraints: every endpoint is timed"
    return
  }

  # Asynchronous inputs, and the ports that a set_max_delay bounds
  set asynchronous {}
  if {[info exists ::asynchronous_inputs]} {
    foreach port $::asynchronous_inputs {
      lappend asynchronous [get_full_name $port]
    }
  }
  set written $::report_dir/${stage}_constraints.sdc
  write_sdc $written

  # A safe interpreter reads the written constraints, ignores every command
  # but set_max_delay and records each port bounded with no -to or -through.
  set reader [interp create -safe]
  $reader eval {
    set bounded {}
    proc unknown {args} {}
    proc get_ports {args} {
      lmap name [lindex $args end] {string cat port: $name}
    }
    proc set_max_delay {args} {
      set from {}
      set narrowed 0
      for {set i 0} {$i < [llength $args] - 1} {incr i} {
        switch -regexp -- [lindex $args $i] {
          {^-from$} {
            set from [concat {*}[lindex $args [incr i]]]
          }
          {^-(to|through)$} - {^-(rise|fall)_(from|to|through)$} {
            set narrowed 1
            incr i
          }
          {^-(rise|fall)$} {
            set narrowed 1
          }
        }
      }
      if {!$narrowed} {
        foreach object $from {
          if {[string match port:* $object]} {
            lappend ::bounded [string range $object 5 end]
          }
        }
      }
    }
  }
  set channel [open $written]
  $reader eval [read $channel]
  close $channel
  set bounded [$reader eval {set bounded}]
  interp delete $reader

  # Sources of each untimed endpoint, walking the netlist back through
  # combinational cells. A register, a constant cell or a port that is not
  # asynchronous and bounded stops the walk and fails the endpoint.
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set accepted {}
  set faults {}
  foreach name $untimed {
    if {[llength $faults] >= 20} {
      lappend faults "and more, left untraced"
      break
    }
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {[llength $object] != 1} {
      lappend faults "$name: not found to trace"
      continue
    }
    set sources {}
    set reason ""
    set pending [list $object]
    set seen [dict create]
    while {[llength $pending] && $reason eq ""} {
      set pending [lassign $pending sink]
      foreach net [get_nets -quiet -of_objects $sink] {
        foreach port [get_ports -quiet -of_objects $net] {
          set port_name [get_full_name $port]
          if {[get_property $port direction] ne "input"} {
            continue
          } elseif {$port_name ni $asynchronous} {
            set reason "reached from $port_name, which is not in asynchronous_inputs"
          } elseif {$port_name ni $bounded} {
            set reason "reached from $port_name, which no set_max_delay bounds"
          } elseif {$port_name ni $sources} {
            lappend sources $port_name
          }
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction != input"] {
          set cell [get_cells -of_objects $driver]
          set cell_name [get_full_name $cell]
          set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
          if {[dict exists $registers $cell_name]} {
            set reason "reached from the register $cell_name"
          } elseif {![llength $inputs]} {
            set reason "reached from the constant cell $cell_name"
          }
          foreach input $inputs {
            if {![dict exists $seen [get_full_name $input]]} {
              dict set seen [get_full_name $input] 1
              lappend pending $input
            }
          }
        }
      }
    }
    if {$reason eq "" && ![llength $sources]} {
      set reason "reached from no input port"
    }
    if {$reason ne ""} {
      lappend faults "$name: $reason"
    } else {
      lappend accepted "$name: only from [join $sources {, }], asynchronous and bounded by set_max_delay"
    }
  }

  set channel [open $endpoints a]
  puts $channel "\nUntimed by the layout timer and accepted as asynchronous input paths: [llength $accepted]"
  foreach line $accepted {
    puts $channel "  $line"
  }
  close $channel
  if {[llength $faults]} {
    error "[llength $untimed] unconstrained endpoints, not all from asynchronous inputs:\n[join $faults \n]"
  }
  puts "constraints: every endpoint is timed, or reached only from asynchronous inputs:"
  foreach line $accepted {
    puts "  $line"
  }
}

# -----------------------------------------------------------------------------
# Wires
# -----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage_input ne "netlist"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
