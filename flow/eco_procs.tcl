# =============================================================================
# eco_procs.tcl    Procedures that the routed repair stages share
# =============================================================================

# Pins over their limits, as report_check_types -violators prints them
proc limit_violations {text} {
  set pins {}
  foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    lappend pins $pin
  }
  return $pins
}

# The database's terminal of a pin that the timer names without the
# database's escapes; "" for a port
proc db_iterm {pin} {
  set slash [string last / $pin]
  if {$slash < 0} {
    return ""
  }
  set inst [$::block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    error "no instance for the pin $pin over its limit"
  }
  return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

# The change's cells, added or registers, by the names the database gives them
proc read_change_cells {path} {
  set cells [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set words [split [string trim $line] " "]
    if {[lindex $words 0] in {add register}} {
      dict set cells [lindex $words 1] 1
    }
  }
  close $channel
  return $cells
}

# Slews judged against an aim in every mode, on the nets of the
# case-analysis ports too, which the report leaves out while they are
# constant and sign-off reads
proc judge_slews_at {aim} {
  foreach mode $::modes {
    set_mode $mode
    set_max_transition $aim [current_design]
    unset_case_analysis [get_ports $::case_inputs]
  }
  set_mode func
}

# -----------------------------------------------------------------------------
# Holding the base
# -----------------------------------------------------------------------------
# While a repair runs, every cell and signal net outside the free ones is
# held as it is. Held by name, since a repair step that is taken back makes
# its cells anew. Returns the held cells' and nets' names.
proc hold_base {free_cells free_nets} {
  set cells {}
  set nets {}
  foreach inst [$::block getInsts] {
    if {![dict exists $free_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend cells [$inst getName]
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend nets [$net getName]
    }
  }
  return [list $cells $nets]
}

proc release_base {held label} {
  lassign $held cells nets
  set lost {}
  foreach name $cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      lappend lost $name
    } else {
      $inst setDoNotTouch 0
    }
  }
  foreach name $nets {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  if {[llength $lost]} {
    error "$label: the repair removed held cells: [lrange $lost 0 9]"
  }
}

proc cell_names {} {
  set names [dict create]
  foreach inst [$::block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc cells_added {before} {
  set added {}
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  return $added
}

# -----------------------------------------------------------------------------
# Routed nets
# -----------------------------------------------------------------------------
# Half the perimeter of the box round a net's cells, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [inst_xy [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  expr {[$wire getLength] / double($::dbu)}
}

# A detour: the routed wire runs longer than ratio times the box round its
# cells, and longer than the box by the excess (um).
proc is_detour {net ratio excess} {
  set span [net_span $net]
  set wire [wire_length $net]
  expr {$wire > $ratio * $span && $wire - $span > $excess}
}

# -----------------------------------------------------------------------------
# Placement and routing of a pass
# -----------------------------------------------------------------------------
# Only the given cells move; every other placed cell is locked while the
# legalizer runs.
proc legalize_moved {moved} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The router stops a call where its count stops falling; a further call
# goes on from its wires.
proc route_until_clean {calls label args} {
  for {set call 1} {$call <= $calls} {incr call} {
    tee -variable route_text [list detailed_route {*}$args -bottom_routing_layer $::route_bottom_layer \
      -top_routing_layer $::route_top_layer -verbose 1]
    set violations 0
    foreach {line count} [regexp -all -inline {Number of violations = (\d+)} $route_text] {
      set violations $count
    }
    puts "$label, detailed route call $call leaves $violations violations"
    if {$violations == 0} break
  }
}
