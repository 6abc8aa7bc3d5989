# =============================================================================
# clock_report.tcl    Stage reports: clocks, groups, SRAMs, slack, area
# =============================================================================

# -----------------------------------------------------------------------------
# SRAM capture registers
# -----------------------------------------------------------------------------
# Registers that dout0 reaches directly or through buffers that repair put in
proc capture_registers {sram} {
  set registers {}
  set queue {}
  foreach iterm [$sram getITerms] {
    if {[string match $::sram_data_pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $sram || [$load isOutputSignal]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
      } elseif {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  lsort -unique $registers
}

# Latest capture register clock after the SRAM clock
proc capture_delay {sram registers corner} {
  set clock [pin_latency [get_pins "[$sram getName]/$::sram_clock_pin"] $corner]
  set latest [tcl::mathfunc::max {*}[lmap inst $registers {pin_latency [get_pins "[$inst getName]/CLK"] $corner}]]
  expr {$latest - $clock}
}

proc srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend found $inst
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Clock report
# -----------------------------------------------------------------------------
# Largest rising or falling slew at a register clock pin
proc clock_pin_slew {corner} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_slews -scenes $corner -digits 5 $pin]
    if {[regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall] && max($rise, $fall) > $worst} {
      set worst [expr {max($rise, $fall)}]
      set worst_pin [get_full_name $pin]
    }
  }
  list $worst $worst_pin
}

proc write_clock_report {file} {
  set corners [list $::slow_corner $::fast_corner]
  set channel [open $file w]

  puts $channel "Clock latency at the register clock pins, midway between early and late (ns)"
  puts $channel [format "  %-9s %-13s %6s %7s %7s %7s %7s  %-7s %s" clock corner sinks min max mean skew limits aim]
  foreach clock $::tree_clocks {
    foreach corner $corners {
      set latencies [clock_latencies $clock $corner]
      set all   [dict get $latencies all]
      set other [dict get $latencies other]
      set latest [tcl::mathfunc::max {*}$all]
      set skew [expr {[tcl::mathfunc::max {*}$other] - [tcl::mathfunc::min {*}$other]}]
      set verdict [expr {$latest <= $::insertion_limit && $skew <= $::skew_limit ? "PASS" : "FAIL"}]
      set aim [expr {$latest + $::latency_margin <= $::insertion_limit ? "met" : "missed"}]
      puts $channel [format "  %-9s %-13s %6d %7.3f %7.3f %7.3f %7.3f  %-7s %s" $clock $corner [llength $all] \
        [tcl::mathfunc::min {*}$all] $latest [mean $other] $skew $verdict $aim]
    }
  }
  puts $channel "  Skew is taken over the registers outside scheduled groups. A clock passes when its latest"
  puts $channel "  register stays within $::insertion_limit ns and its skew within $::skew_limit ns. The aim, apart"
  puts $channel "  from the verdict, is the latest register $::latency_margin ns inside the limit."
  puts $channel ""

  puts $channel "Scheduled group $::group_name: mean offset from the other registers of $::group_clock (ns)"
  puts $channel [format "  %-7s %5s %13s %13s %8s  %s" finger sinks $::slow_corner $::fast_corner plan verdict]
  set slow [clock_latencies $::group_clock $::slow_corner]
  set fast [clock_latencies $::group_clock $::fast_corner]
  set slow_mean [mean [dict get $slow other]]
  set fast_mean [mean [dict get $fast other]]
  dict for {index latencies} [dict get $slow group] {
    set offset [expr {[mean $latencies] - $slow_mean}]
    set fast_offset [expr {[mean [dict get $fast group $index]] - $fast_mean}]
    set verdict [expr {abs($offset - $::group_offset) <= $::group_tolerance ? "PASS" : "FAIL"}]
    puts $channel [format "  %-7s %5d %+13.3f %+13.3f %+8.2f  %s" $index [llength $latencies] $offset $fast_offset \
      $::group_offset $verdict]
  }
  puts $channel ""

  if {$::typical_corner in [lmap scene [sta::scenes] {$scene name}]} {
    lassign [clock_pin_slew $::typical_corner] slew pin
    puts $channel [format "Register clock pin slew at %s: %.3f ns at most (%s), limit %.3f" $::typical_corner \
      $slew $pin $::clock_slew_limit]
    puts $channel ""
  }

  puts $channel "SRAM capture registers: latest capture clock after $::sram_clock_pin (ns), limit $::capture_limit"
  puts $channel [format "  %-44s %13s %13s  %s" SRAM $::slow_corner $::fast_corner verdict]
  foreach sram [srams] {
    set registers [capture_registers $sram]
    set delays [lmap corner $corners {capture_delay $sram $registers $corner}]
    set verdict [expr {[tcl::mathfunc::max {*}$delays] <= $::capture_limit ? "PASS" : "FAIL"}]
    puts $channel [format "  %-44s %13.3f %13.3f  %s" [$sram getName] {*}$delays $verdict]
  }
  close $channel
  puts [exec cat $file]
}

# -----------------------------------------------------------------------------
# Stage report
# -----------------------------------------------------------------------------
# Utilization as the plan defines it: standard cells with taps, clock tree
# and hold cells, without fill and decap, over the core less the SRAMs.
# Hold buffers are the cells that hold repair names hold<N>.
proc cell_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set hold 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr hold_count
    }
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  list $cells $macros [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}] $hold $hold_count
}

proc write_stage_report {file title extra} {
  lassign [cell_areas] cells macros core hold hold_count
  set channel [open $file w]
  puts $channel "$title"
  puts $channel [format "  standard-cell area     %10.0f um2" $cells]
  puts $channel [format "  core less SRAMs        %10.0f um2" [expr {$core - $macros}]]
  puts $channel [format "  utilization            %10.1f %%" [expr {100.0 * $cells / ($core - $macros)}]]
  foreach scene [scene_names] {
    puts $channel [format "  setup WNS %-19s %8.3f ns   TNS %9.3f ns" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene]]
    puts $channel [format "  hold WNS  %-19s %8.3f ns   TNS %9.3f ns" $scene \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  puts $channel [format "  hold buffers           %10d" $hold_count]
  puts $channel [format "  hold buffer area       %10.0f um2, %.2f %% of the standard-cell area (limit %.0f %%)" \
    $hold [expr {100.0 * $hold / $cells}] [expr {100 * $::hold_area_limit}]]
  dict for {key value} $extra {
    puts $channel [format "  %-22s %s" $key $value]
  }
  close $channel
  puts [exec cat $file]

  report_checks -path_delay max -group_path_count 5 -format end >> $file
  report_checks -path_delay min -group_path_count 5 -format end >> $file
  foreach scene [scene_names] {
    report_checks -scene $scene -path_delay max -fields {slew capacitance fanout} -digits 3 >> $file
    report_checks -scene $scene -path_delay min -fields {slew capacitance fanout} -digits 3 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# One line on clk_core at the slow corner, and its latest registers
proc latency_note {label} {
  set latest {}
  set other {}
  foreach pin [register_sinks $::group_clock] {
    set latency [pin_latency $pin $::slow_corner]
    if {$latency eq ""} continue
    if {[group_index $pin] eq ""} {
      lappend other $latency
    }
    lappend latest [list $latency [get_full_name $pin]]
  }
  puts [format "%s: %s at %s, other registers %.3f to %.3f, mean %.3f" $label $::group_clock $::slow_corner \
    [tcl::mathfunc::min {*}$other] [tcl::mathfunc::max {*}$other] [mean $other]]
  foreach item [lrange [lsort -real -decreasing -index 0 $latest] 0 4] {
    puts [format "  %.3f %s" {*}$item]
  }
}
