# =============================================================================
# clock_targets.tcl    Clock tree measurements at one corner
# =============================================================================

set_thread_count $::env(THREADS)
set corner   $::env(CHECK_CORNER)
set mode     $::env(CHECK_MODE)
set database $::env(CHECK_DEF)
set output   $::env(CHECK_OUTPUT)

# -----------------------------------------------------------------------------
# Views, layout and constraints
# -----------------------------------------------------------------------------
# One corner a session, because with several corners loaded some clock
# latencies mix the slow and fast views.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_liberty $::env(CHECK_LIBERTY)
read_liberty $::env(CHECK_SRAM_LIBERTY)
set stamp [file mtime $database]
read_def $database

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# A routed layout is timed on the extraction that the flow wrote beside it
# for this corner, and a missing one stops the session. A layout before
# routing gets wires estimated from placement with the platform's layer
# values, which serve every corner.
set spef [file rootname $database].$corner.spef
set unannotated_loaded 0
if {$::env(CHECK_PARASITICS) eq "extracted"} {
  if {![file exists $spef]} {
    error "$spef is missing"
  }
  # The flow extracts after it writes the layout, so older parasitics
  # belong to an earlier layout.
  if {[file mtime $spef] < $stamp} {
    error "$spef is older than $database"
  }
  set spef_stamp [file mtime $spef]
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"

  # Drivers without parasitics are counted where their net has loads, since
  # open SRAM outputs and spare buffers leave some unannotated.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach net [get_nets -quiet -of_objects $pin] {
      if {$net eq "NULL"} continue
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated_loaded
      }
    }
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------
set lines {}

proc record {section object quantity value} {
  lappend ::lines [join [list $section $object $quantity $value] \t]
}

proc number {value} {
  format %.4f $value
}

# A checkout with changes, untracked files included, is not the commit, so
# it is named by its state alone.
set commit unknown
catch {
  set head [exec git rev-parse --short HEAD]
  set changes [exec git status --porcelain]
  set commit [expr {$changes eq "" ? $head : "uncommitted changes"}]
}
record run - corner $corner
record run - mode $mode
record run - constraints $::env(CHECK_SDC)
record run - database $database
record run - written [clock format $stamp -format "%Y-%m-%d %H:%M"]
record run - stamp $stamp
record run - measured [clock format [clock seconds] -format "%Y-%m-%d %H:%M"]
record run - commit $commit
record run - parasitics $parasitics
record run - unannotated_loaded $unannotated_loaded

# -----------------------------------------------------------------------------
# Clock sinks of each clock
# -----------------------------------------------------------------------------
# Latency is the rising clock arrival at a clock pin, midway between the
# early and late arrival, which takes the derates out. Insertion delay
# covers the register and SRAM clock pins. Skew and group offsets take the
# registers alone, and the SRAM clock pins are measured once more with
# their capture registers below.
set sram_master   sky130_sram_2kbyte_1rw1r_32x512_8
set group_name    dump_early
set group_clock   clk_core
set group_pattern {^g_finger\[(\d+)\]\..*pilot_dump_[iq]\[}

proc pin_latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc summary {section object values} {
  record $section $object sinks [llength $values]
  if {[llength $values]} {
    record $section $object min  [number [tcl::mathfunc::min {*}$values]]
    record $section $object max  [number [tcl::mathfunc::max {*}$values]]
    record $section $object mean [number [mean $values]]
  }
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set sinks {}
  set macros 0
  set other {}
  set groups [dict create]
  set latest -1e9
  set latest_pin ""
  set unreached 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
    set latency [pin_latency $pin]
    if {$latency eq ""} {
      incr unreached
      continue
    }
    set name [get_full_name $pin]
    lappend sinks $latency
    if {$latency > $latest} {
      set latest $latency
      set latest_pin $name
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
      incr macros
      continue
    }
    if {$clock eq $group_clock && [regexp $group_pattern $name -> finger]} {
      dict lappend groups $finger $latency
    } else {
      lappend other $latency
    }
  }

  summary insertion $clock $sinks
  record insertion $clock macros $macros
  record insertion $clock unreached $unreached
  record insertion $clock latest_sink $latest_pin
  summary clock $clock $other
  foreach finger [lsort -integer [dict keys $groups]] {
    summary group $group_name.$finger [dict get $groups $finger]
  }
}

# Clock pins that no clock of the mode reaches. The SRAM's second port is
# unused and its clock pin is tied off, so tied pins are counted apart.
set tied 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[llength [get_property $pin clocks]]} continue
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] == 1 && [string match *__conb_* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    incr tied
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
record clock_pins - tied $tied
record clock_pins - without_clock [llength $unclocked]
record clock_pins - first_without_clock [expr {[llength $unclocked] ? [lindex $unclocked 0] : "-"}]

# -----------------------------------------------------------------------------
# SRAM clock and capture registers
# -----------------------------------------------------------------------------
# Capture registers are those that dout0 reaches directly or through
# buffers. Timing repair also buffers dout0 with pairs of inverters, which
# are followed too. Any other load is counted.
set buffer_pattern {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_}
set register_clocks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clocks [get_full_name [get_cells -of_objects $pin]] $pin
}

foreach sram [get_cells -filter "ref_name == $sram_master" *] {
  set name [get_full_name $sram]
  set clock_latency [pin_latency [get_pins -of_objects $sram -filter "name == clk0"]]
  set outputs [get_pins -of_objects $sram -filter "name =~ dout0*"]

  set captures {}
  set other_loads 0
  set pending [get_nets -quiet -of_objects $outputs]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set cell_name [get_full_name $cell]
      if {[dict exists $register_clocks $cell_name]} {
        lappend captures $cell_name
      } elseif {[regexp $buffer_pattern [get_property $cell ref_name]]} {
        lappend pending {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        incr other_loads
      }
    }
  }
  set captures [lsort -unique $captures]

  set after {}
  foreach capture $captures {
    set latency [pin_latency [dict get $register_clocks $capture]]
    if {$latency ne "" && $clock_latency ne ""} {
      lappend after [expr {$latency - $clock_latency}]
    }
  }

  record sram $name clock [expr {$clock_latency eq "" ? "none" : [number $clock_latency]}]
  record sram $name captures [llength $captures]
  record sram $name other_loads $other_loads
  if {[llength $after]} {
    record sram $name capture_min [number [tcl::mathfunc::min {*}$after]]
    record sram $name capture_max [number [tcl::mathfunc::max {*}$after]]
  }

  # Read data leaves after the falling edge, so an early capture clock eats
  # into the read's setup slack.
  set slacks [lmap path [find_timing_paths -through $outputs -path_delay max -group_path_count 1] {
    get_property $path slack
  }]
  if {[llength $slacks]} {
    record sram $name read_slack [number [tcl::mathfunc::min {*}$slacks]]
  }
}

# -----------------------------------------------------------------------------
# Cell areas
# -----------------------------------------------------------------------------
# Standard cells as the floorplan counts them: logic, buffers, clock tree,
# hold cells and taps, without fill and decap. Hold repair names its cells
# hold<number>.
set hold_pattern {^hold\d+$}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(fill|decap)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
record area standard_cells area [format %.1f $cell_area]
record area hold_cells count $hold_cells
record area hold_cells area [format %.1f $hold_area]

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
# The flow may write a new layout while this one is measured.
if {[file mtime $database] != $stamp || ([info exists spef_stamp] && [file mtime $spef] != $spef_stamp)} {
  error "$database or its parasitics changed while they were measured"
}
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "# Clock tree measurements of [file tail $database] at $corner in $mode mode, written by clock_targets.tcl"
puts $channel [join {section object quantity value} \t]
puts $channel [join $lines \n]
close $channel
puts "clock_targets: [llength $lines] measurements at $corner in $mode mode in $output"
