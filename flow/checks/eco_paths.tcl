# =============================================================================
# eco_paths.tcl    The paths that the ECO report sets against release 1.2:
#                  release 1.2's worst setup path, the worst setup and hold
#                  ends of each layout, on the final extracted parasitics
# =============================================================================

source flow/settings.tcl
source flow/clock_settings.tcl
set stage_input final.odb
set clock_tree_built 1
source flow/read_corners.tcl
read_corner_parasitics $build_dir/final

set label   $::env(PATH_LABEL)
set channel [open $::env(PATH_REPORT) a]

proc path_line {channel text path} {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts $channel [format "%-8s %-34s slack %7.3f ns  %s -> %s" $::label $text [get_property $path slack] $start $end]
}

# Release 1.2's worst setup path: the srch_data[29] input to the allocator's
# assignment delay
set release_path [find_timing_paths -from [get_ports {srch_data[29]}] \
  -to [get_pins -of_objects [get_cells {u_allocator.assign_delay*}] -filter "direction == input"] \
  -path_delay max -scene $slow_corner -sort_by_slack -group_path_count 1]
if {![llength $release_path]} {
  error "eco_paths: no path from srch_data\[29\] to the allocator's assign_delay"
}
path_line $channel "srch_data\[29\] to assign_delay, ss" [lindex $release_path 0]

foreach {scene delay text} [list $slow_corner max "worst setup, ss" $fast_corner min "worst hold, ff" \
                                 shift_$fast_corner min "worst hold, shift ff"] {
  set path [lindex [find_timing_paths -path_delay $delay -scene $scene -sort_by_slack -group_path_count 1] 0]
  path_line $channel $text $path
}
close $channel
report_checks -from [get_ports {srch_data[29]}] -through [get_pins -of_objects [get_cells {u_allocator.assign_delay*}] \
  -filter "direction == input"] -scene $slow_corner -fields {slew capacitance fanout} -digits 3
