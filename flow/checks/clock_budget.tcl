# =============================================================================
# clock_budget.tcl    Latency budget of clk_core, stage by stage, at one corner
# =============================================================================
# Reads a layout (DEF) at one corner and times clk_core in the functional
# mode, on the extraction written beside the layout (BUDGET_PARASITICS =
# extracted) or on wires estimated from placement as the tree stage
# estimates them (estimated). For the latest register or SRAM clock pin and
# the median one it writes every stage of the clock path from the port:
# driver, cell, fanout, load, the Manhattan box of the driven net, delay
# through the cell, delay along the wire to the next stage and the edge
# there. It also writes the box of the registers below each clock gate.
# Nothing is judged here; clock_budget.py joins the two timings with the
# routed wire of each net.

set_thread_count $::env(THREADS)
set corner   $::env(BUDGET_CORNER)
set database $::env(BUDGET_DEF)
set output   $::env(BUDGET_OUTPUT)
# scan_clk in the shift mode reaches the same tree through the test clock
# muxes' second input
set clock    [expr {[info exists ::env(BUDGET_CLOCK)] ? $::env(BUDGET_CLOCK) : "clk_core"}]
set tree     clk_core
set mux_input [expr {$clock eq $tree ? "A0" : "A1"}]

foreach lef $::env(BUDGET_LEFS) {
  read_lef $lef
}
read_liberty $::env(BUDGET_LIBERTY)
read_liberty $::env(BUDGET_SRAM_LIBERTY)
read_def $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)

# The flow's settings give the clock cell names; its procedures walk the tree.
set ::env(BUILD_DIR)  [file dirname $database]
set ::env(REPORT_DIR) [file dirname $output]
set ::env(SRAM_MASTER) $::env(BUDGET_SRAM_MASTER)
set ::env(FINGERS_PER_BANK) 3
foreach name {SLOW_CORNER TYPICAL_CORNER FAST_CORNER} {
  if {![info exists ::env($name)]} { set ::env($name) $corner }
}
source flow/settings.tcl
source flow/clock_settings.tcl
source flow/clock_procs.tcl

if {$::env(BUDGET_PARASITICS) eq "extracted"} {
  set spef [file rootname $database].$corner.spef
  if {![file exists $spef]} {
    error "$spef is missing"
  }
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} else {
  # The tree stage's own wire model, with its settings. The estimate reads
  # routed wires where a net has them, so they are taken off first, and a
  # routed layout reads as the tree stage would read its placement.
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  source $::env(LAYOUT_HOOKS)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_like_extraction $::env(BUDGET_RULES)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {[info exists ::env(BUDGET_CLOCK_WIRE)] && $::env(BUDGET_CLOCK_WIRE) ne ""} {
    source $::env(BUDGET_CLOCK_WIRE)
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
# Arrival of the clock's rising edge midway between early and late, which
# takes the derates out, as the clock target check counts latency
proc clock_arrival {pin} {
  set text ""
  with_output_to_variable text [list report_arrival -digits 5 $pin]
  # Behind an odd number of inverters the rising clock edge arrives as a
  # falling one.
  if {![regexp {\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# Total capacitance of a net as the timer sees it (pF, the larger value)
proc net_load {net} {
  set text ""
  with_output_to_variable text [list report_net -digits 5 [$net getName]]
  if {[regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    return [expr {$high eq "" ? $low : $high}]
  }

  return ""
}

proc slew_at {pin} {
  set value [get_property $pin slew_max]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

# The input of a clock cell that carries the clock: A of buffers, CLK of
# gates, A0 of the test clock mux in the functional mode
proc clock_input {inst} {
  foreach name [list CLK $::mux_input A] {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc net_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [inst_xy [$iterm getInst]] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {![llength $xs]} {
    return {0 0 0 0}
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

proc ns {value} {
  if {$value eq ""} {
    return -
  }
  format %.4f $value
}

set lines {}
proc record {args} {
  lappend ::lines [join $args \t]
}

record run corner $corner
record run database $database
record run parasitics $parasitics

# -----------------------------------------------------------------------------
# Sinks of the tree
# -----------------------------------------------------------------------------
set mux_net [[output_iterm [port_mux $tree]] getNet]
set sinks {}
foreach pin [registers_below $mux_net 1] {
  set arrival [clock_arrival $pin]
  if {$arrival ne ""} {
    lappend sinks [list [get_full_name $pin] $arrival]
  }
}
set sinks [lsort -real -index 1 $sinks]
if {![llength $sinks]} {
  error "no timed clock pin below $clock"
}
record sinks count [llength $sinks]
record sinks earliest [ns [lindex $sinks 0 1]]
record sinks median [ns [lindex $sinks [expr {[llength $sinks] / 2}] 1]]
record sinks latest [ns [lindex $sinks end 1]]
record sinks latest_pin [lindex $sinks end 0]

# Named pins (BUDGET_PINS) are traced as well, so that one timing can follow
# the pins that the other found latest.
set traced [list latest [lindex $sinks end 0] median [lindex $sinks [expr {[llength $sinks] / 2}] 0]]
if {[info exists ::env(BUDGET_PINS)]} {
  set index 0
  foreach name $::env(BUDGET_PINS) {
    if {[llength [get_pins -quiet $name]]} {
      lappend traced named[incr index] $name
    } else {
      record missing pin $name
    }
  }
}

# -----------------------------------------------------------------------------
# Stages of a clock path
# -----------------------------------------------------------------------------
# From the sink back to the port. Each stage is one driver and the net that
# it drives towards the sink.
proc trace {label name} {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set stages {}
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    set sink_pin [iterm_pin $iterm]
    if {$driver eq ""} {
      # The port drives this net
      lappend stages [list port $::clock - $net $sink_pin ""]
      break
    }
    set inst [$driver getInst]
    set input [clock_input $inst]
    lappend stages [list [$inst getName] [[$inst getMaster] getName] [iterm_pin $driver] $net $sink_pin \
      [expr {$input eq "" ? "" : [iterm_pin $input]}]]
    if {$input eq ""} break
    set iterm $input
  }
  set stages [lreverse $stages]
  set index 0
  foreach stage $stages {
    lassign $stage inst master out_pin net sink_pin in_pin
    set fanout [llength [input_loads $net]]
    lassign [net_box $net] x0 y0 x1 y1
    set sink_arrival [clock_arrival $sink_pin]
    if {$inst eq "port"} {
      set cell_delay 0.0
      set out_arrival 0.0
      set load ""
    } else {
      set in_arrival [expr {$in_pin eq "" ? "" : [clock_arrival $in_pin]}]
      set out_arrival [clock_arrival $out_pin]
      set cell_delay [expr {$in_arrival eq "" || $out_arrival eq "" ? "" : $out_arrival - $in_arrival}]
      set load [net_load $net]
    }
    set wire_delay [expr {$sink_arrival eq "" || $out_arrival eq "" ? "" : $sink_arrival - $out_arrival}]
    lassign [inst_xy [[sta::sta_to_db_pin $sink_pin] getInst]] sx sy
    record stage $label [incr index] $inst $master [$net getName] $fanout \
      [expr {$load eq "" ? "-" : [format %.4f $load]}] [um $x0] [um $y0] [um $x1] [um $y1] [um $sx] [um $sy] \
      [ns $cell_delay] [ns $wire_delay] [ns [slew_at $sink_pin]] [ns $sink_arrival] [get_full_name $sink_pin]
  }
}

dict for {label name} $traced {
  if {[catch {trace $label $name} message]} { puts $::errorInfo; error $message }
}

# -----------------------------------------------------------------------------
# Registers below each clock gate
# -----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set out [output_iterm $inst]
  if {$out eq "" || [$out getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  set late {}
  foreach pin [registers_below [$out getNet] 1] {
    lassign [inst_xy [[sta::sta_to_db_pin $pin] getInst]] x y
    lappend xs $x
    lappend ys $y
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend late $arrival
    }
  }
  if {![llength $xs]} continue
  set gate_arrival [clock_arrival [iterm_pin [$inst findITerm CLK]]]
  lassign [inst_xy $inst] gx gy
  record gate [$inst getName] [llength $xs] [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::min {*}$ys]] \
    [um [tcl::mathfunc::max {*}$xs]] [um [tcl::mathfunc::max {*}$ys]] [um $gx] [um $gy] [ns $gate_arrival] \
    [ns [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : ""}]]
}

set file [open $output w]
puts $file [join $lines \n]
close $file
puts "clock budget: [llength $lines] lines written to $output"
