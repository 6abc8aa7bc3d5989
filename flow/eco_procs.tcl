# =============================================================================
# eco_procs.tcl    Procedures that the ECO's repair stages share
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
