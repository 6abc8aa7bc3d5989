# =============================================================================
# scan_replace.tcl    Swap every flip-flop for its scan twin
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Scan enable net
# -----------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_replace: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]

# -----------------------------------------------------------------------------
# Flip-flops and their twins
# -----------------------------------------------------------------------------

# Every sky130hd flip-flop (df*, edf*) has a twin with an s prefix and the same
# drive, which adds SCD and SCE and keeps the other pin names.
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> kind]} {
    lappend flops $inst "sky130_fd_sc_hd__s$kind"
  }
}

# -----------------------------------------------------------------------------
# Replacement
# -----------------------------------------------------------------------------

# odb cannot swap masters with different pin counts, so each flop is rebuilt
# under its own name with the same nets.
set replaced 0
foreach {inst twin_name} $flops {
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_replace: no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  $scan_inst setDoNotTouch $dont_touch
  incr replaced
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan_replace: $replaced flip-flops replaced, $left plain flip-flops left"
if {$left > 0} {
  error "scan_replace: $left flip-flops have no scan twin"
}
