# =============================================================================
# clock_power_tree.tcl    Structure of the clock network, one row a clock cell
# =============================================================================
# Reads a layout (DEF) and walks every clock from its port through buffers,
# test clock muxes and clock gates to the register, latch and SRAM clock
# pins. Each cell that passes a clock is written with its place in the tree,
# so that clock_power.py can break the sign-off power of the clock network
# down by part. Nothing is timed here.

set database $::env(CHECK_DEF)
set output   $::env(CHECK_OUTPUT)
set ports    $::env(CHECK_CLOCK_PORTS)

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $database
set block [ord::get_db_block]

source flow/clock_procs.tcl

proc cell_kind {master} {
  switch -glob -- $master {
    *__sdlclkp_* - *__dlclkp_* { return gate }
    *__mux2*                  { return mux }
    *__clkbuf_* - *__buf_* - *__clkinv* - *__inv_* - *__clkdlybuf* - *__dlygate* { return buffer }
    default                   { return "" }
  }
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
while {[llength $queue]} {
  lassign [lindex $queue 0] net parent depth state gate root
  set queue [lrange $queue 1 end]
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
    set out [output_iterm $inst]
    if {$out eq "" || [$out getNet] eq "NULL"} continue
    set out_net [$out getNet]
    # Loads of the output by kind
    set registers 0
    set gates 0
    set srams 0
    set buffers 0
    set muxes 0
    set others 0
    foreach load [$out_net getITerms] {
      if {[$load isOutputSignal]} continue
      set load_inst [$load getInst]
      set load_master [[$load_inst getMaster] getName]
      set load_kind [cell_kind $load_master]
      if {[$load_inst isBlock]} {
        incr srams
      } elseif {$load_kind eq "gate" && [[$load getMTerm] getName] eq "CLK"} {
        incr gates
      } elseif {$load_kind eq "buffer"} {
        incr buffers
      } elseif {$load_kind eq "mux" && [[$load getMTerm] getName] ne "S"} {
        incr muxes
      } elseif {[[$load getMTerm] getName] in {CLK GATE_N GATE}} {
        incr registers
      } else {
        incr others
      }
    }
    set next_state $state
    set next_gate $gate
    if {$kind eq "gate"} {
      set next_state gated
      set next_gate $name
    }
    set box [$inst getBBox]
    lappend rows [list $name $master $kind $pin $root $depth $parent $state $gate \
      [$out_net getName] $registers $gates $srams $buffers $muxes $others \
      [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    lappend queue [list $out_net $name [expr {$depth + 1}] $next_state $next_gate $root]
  }
}

set file [open $output w]
puts $file [join {instance master kind input_pin port depth parent state gate net registers gates srams buffers muxes others x y} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
puts "clock cells: [llength $rows], sink pins reached: $sink_count"
