# =============================================================================
# placed_paths.tcl    Worst placed paths, and those of the allocator
# =============================================================================

source flow/settings.tcl
set stage_input $::env(PATH_STAGE).odb
source flow/read_design.tcl
estimate_parasitics -placement

set report [open $::env(PATH_REPORT) w]
puts $report "Placed timing at the slow corner, ideal clocks ($::env(PATH_STAGE))"
puts $report [format "  worst setup slack    %8.3f ns" [sta::worst_slack -max]]
puts $report [format "  total negative slack %8.3f ns" [sta::total_negative_slack -max]]
close $report

# Worst endpoints of clk_core, one path each
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $::env(PATH_REPORT)

# The allocator's merged-path test and assignment read every finger's
# state, antenna and delay in one cycle.
foreach {label pattern} {
  "merged-path test" {u_allocator.monitor_*}
  "merged-path test" {u_allocator.merged*}
  assignment         {u_allocator.assign_*}
  assignment         {u_allocator.picked_*}
} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"] {
    if {[regexp {/(D|DE)$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no cells match $pattern"
  }
  set channel [open $::env(PATH_REPORT) a]
  puts $channel "\n$label: worst path into $pattern"
  close $channel
  report_checks -path_delay max -to $pins -fields {fanout cap} -digits 3 >> $::env(PATH_REPORT)
}
