# Procedures of the sessions that time the block through its timing model

proc read_clock_facts {file} {
  set in [open $file]
  set facts [string trim [read $in]]
  close $in
  foreach key {period setup_uncertainty hold_uncertainty reference_late reference_early mean_arrival} {
    if {![dict exists $facts $key]} {
      error "$file gives no $key"
    }
  }
  return $facts
}

# The block's clock, propagated from the port so that it reaches the clk pin
# at the edge. With an ideal clock the timer would take the model's clock tree
# back out of its arcs.
proc set_block_clock {facts port} {
  global clock_port
  create_clock -name $clock_port -period [dict get $facts period] $port
  set_propagated_clock [get_clocks $clock_port]
  set_clock_uncertainty -setup [dict get $facts setup_uncertainty] [get_clocks $clock_port]
  set_clock_uncertainty -hold [dict get $facts hold_uncertainty] [get_clocks $clock_port]
}

# The top's on-chip variation, as in the block's constraints. The model's
# clock-to-output arcs are written without it, and the top adds it as for any
# cell. Its setup and hold arcs carry it already.
proc set_top_derates {} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
}

# One Tcl dict a line: the facts, then each pin of the instance with its
# slacks and arrivals, the slews at inputs and the load at outputs.
proc write_block_pins {file instance facts load} {
  set out [open $file w]
  puts $out $facts
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    set values [list pin [string range [get_full_name $pin] [string length $instance/] end] direction $direction]
    foreach side {max min} {
      foreach edge {rise fall} {
        lappend values slack_${side}_$edge [get_property $pin slack_${side}_$edge]
        lappend values arrival_${side}_$edge [get_property $pin arrival_${side}_$edge]
        if {$direction eq "input"} {
          lappend values slew_${side}_$edge [get_property $pin slew_${side}_$edge]
        }
      }
    }
    if {$direction eq "output"} {
      lappend values load $load
    }
    puts $out $values
  }
  close $out
}
