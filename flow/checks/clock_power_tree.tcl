# =============================================================================
# clock_power_tree.tcl    Structure of the clock network, one row a clock cell
# =============================================================================
# Reads a layout (DEF) and walks every clock from its port through buffers,
# test clock muxes and clock gates to the register, latch and SRAM clock
# pins. Each cell that passes a clock is written with its place in the tree
# and the wire and pin capacitance of the net that it drives, so that
# clock_power.py can break the sign-off power of the clock network down.

set database $::env(CHECK_DEF)
set output   $::env(CHECK_OUTPUT)
set ports    $::env(CHECK_CLOCK_PORTS)
set spef     $::env(CHECK_SPEF)

foreach file [concat $database $spef $::env(CHECK_LEFS) $::env(CHECK_LIBERTY)] {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_def $database
set block [ord::get_db_block]

# Wire capacitance comes from the extraction that the power was computed on,
# so that a net's switching power can be split between its wire and pins.
read_spef $spef
set scene [sta::cmd_scene]

source flow/clock_procs.tcl

proc cell_kind {master} {
  switch -glob -- $master {
    *__sdlclkp_* - *__dlclkp_* { return gate }
    *__mux2*                  { return mux }
    *__clkbuf_* - *__buf_* - *__clkinv* - *__inv_* - *__clkdlybuf* - *__dlygate* { return buffer }
    default                   { return "" }
  }
}

# Routed length of a net in database units, from point to point of each path
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set last ""
    }
  }
  return $length
}

# Input capacitance of a master's pin, from Liberty
set pin_caps [dict create]
proc pin_cap {master pin} {
  if {![dict exists $::pin_caps $master/$pin]} {
    set cell [sta::find_liberty_cell $master]
    if {$cell eq "NULL"} {
      error "no Liberty view of $master"
    }
    set port [$cell find_liberty_port $pin]
    if {$port eq "NULL"} {
      error "no pin $pin on $master in Liberty"
    }
    dict set ::pin_caps $master/$pin [$port capacitance $::scene max]
  }
  dict get $::pin_caps $master/$pin
}

# Breadth first from each port. A cell is entered through its clock input
# only: the A pins of buffers, A0/A1 of a mux, CLK of a gate.
set rows {}
set seen [dict create]
set queue {}
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port is not in the layout"
  }
  lappend queue [list [$bterm getNet] $port 0 ungated "" $port]
}
set sink_count 0
set position 0
while {$position < [llength $queue]} {
  lassign [lindex $queue $position] net parent depth state gate root
  incr position
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set kind [cell_kind $master]
    if {$kind eq "" || [$inst isBlock]} {
      incr sink_count
      continue
    }
    if {$kind eq "gate" && $pin ne "CLK"} continue
    # A test clock mux belongs to the functional clock that enters at A0;
    # scan_clk's branch ends at A1.
    if {$kind eq "mux" && $pin ne "A0"} continue
    set name [$inst getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set out [output_iterm $inst]

    # A cell whose output drives nothing is a load of the net alone.
    if {$out eq "" || [$out getNet] eq "NULL"} {
      lappend rows [list $name $master load $pin $root $depth $parent $state $gate "" 0 0 0 0 0 0 $x $y 0 0 0 0 0]
      continue
    }
    set out_net [$out getNet]

    # Loads of the output by kind
    set registers 0
    set gates 0
    set srams 0
    set buffers 0
    set muxes 0
    set others 0
    set register_cap 0.0
    set other_cap 0.0
    set other_pins 0
    foreach load [$out_net getITerms] {
      if {[$load isOutputSignal]} continue
      set load_inst [$load getInst]
      set load_master [[$load_inst getMaster] getName]
      set load_pin [[$load getMTerm] getName]
      set load_kind [cell_kind $load_master]
      set cap [pin_cap $load_master $load_pin]
      if {[$load_inst isBlock]} {
        incr srams
      } elseif {$load_kind eq "gate" && $load_pin eq "CLK"} {
        incr gates
      } elseif {$load_kind eq "buffer"} {
        incr buffers
      } elseif {$load_kind eq "mux" && $load_pin ne "S"} {
        incr muxes
      } elseif {$load_pin in {CLK GATE_N GATE}} {
        incr registers
        set register_cap [expr {$register_cap + $cap}]
        continue
      } else {
        incr others
      }
      incr other_pins
      set other_cap [expr {$other_cap + $cap}]
    }

    set sta_net [sta::find_net [$out_net getName]]
    if {$sta_net eq "NULL"} {
      error "net [$out_net getName] is not in the timer"
    }
    set wire_cap [sta::Net_wire_capacitance $sta_net $scene max]
    set length [wire_length $out_net]
    # A routed net without extracted capacitance would take its switching
    # power for pins alone.
    if {$length > 0 && $wire_cap <= 0.0} {
      error "net [$out_net getName]: routed but not in $spef"
    }

    set next_state $state
    set next_gate $gate
    if {$kind eq "gate"} {
      set next_state gated
      set next_gate $name
    }
    lappend rows [list $name $master $kind $pin $root $depth $parent $state $gate \
      [$out_net getName] $registers $gates $srams $buffers $muxes $others $x $y \
      [format %.2f [expr {$length / double([$block getDbUnitsPerMicron])}]] [format %.4f [expr {$wire_cap * 1e15}]] \
      [format %.4f [expr {$register_cap * 1e15}]] $other_pins [format %.4f [expr {$other_cap * 1e15}]]]
    lappend queue [list $out_net $name [expr {$depth + 1}] $next_state $next_gate $root]
  }
}

set file [open $output w]
puts $file [join {instance master kind input_pin port depth parent state gate net registers gates srams buffers muxes others x y
  wire_um wire_ff register_pin_ff other_pins other_pin_ff} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
puts "clock cells: [llength $rows], sink pins reached: $sink_count"
