# =============================================================================
# eco_pin_slews.tcl    Slow-corner slew of listed nets' pins on a SPEF
# =============================================================================

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_TYP_LIB)
read_db $::env(PIN_SLEW_ODB)
read_spef $::env(PIN_SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set channel [open $::env(PIN_SLEW_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel

set out [open $::env(PIN_SLEW_OUT) w]
set missing 0
foreach name $names {
  # SPEF names escape the brackets that the timer's names leave bare
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {$net eq ""} {
    incr missing
    continue
  }
  foreach pin [get_pins -of_objects $net] {
    puts $out [format "%s\t%s\t%.5f" $name [get_full_name $pin] [get_property $pin slew_max]]
  }
}
close $out
if {$missing} {
  puts "eco_pin_slews: $missing of [llength $names] nets not found"
  exit 1
}
puts "eco_pin_slews: [llength $names] nets"
