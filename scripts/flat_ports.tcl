# Flat timing of the routed block's ports, against the same pins timed through its model

source [file join [file dirname [info script]] .. flow common.tcl]

set views_dir build/views
if {[info exists ::env(VIEWS_BUILD_DIR)]} {
  set views_dir $::env(VIEWS_BUILD_DIR)
}
set corner $::env(PORTS_CORNER)
set mode $::env(PORTS_MODE)
set boundary $::env(PORTS_BOUNDARY)

# Pins of the block as the other session timed them, one dict a line
set other {}
set facts {}
if {[info exists ::env(PORTS_OTHER)]} {
  set file [open $::env(PORTS_OTHER)]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 0} {
      continue
    }
    if {[dict exists $line pin]} {
      dict set other [dict get $line pin] $line
    } else {
      set facts [dict merge $facts $line]
    }
  }
  close $file
  if {[dict size $other] == 0} {
    stage_failed "$::env(PORTS_OTHER) holds no pins"
  }
}

# One corner's libraries, as make exports them
set corner_libs $::env([dict get {ss SLOW_LIBERTY tt TYPICAL_LIBERTY ff FAST_LIBERTY} $corner])
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
# Sign-off's timer can't read the router's database, which has a newer
# schema, so the layout comes from the final DEF as in sign-off.
read_def $build_dir/final.def
read_spef $views_dir/$design.spef

# The mode's own constraints, without driving cells, read after the
# parasitics as sign-off reads them. Budgets count from the registers' mean
# arrival only once the tree is built.
# Sign-off's timer counts a budget from the reference register's arrival on
# the data's side (late for setup, early for hold). The router's timer takes
# the other side less the tree that the reference register shares with the
# port's own register, and so disagreed with sign-off by 12 ps at FF.
set port_drivers 0
if {[info exists ::env(PORTS_GRADE)]} {
  set clock_grade $::env(PORTS_GRADE)
}
if {$boundary eq "budget"} {
  set ::clock_tree_built 1
}
read_mode_constraints [file join [file dirname $layout_sdc] $mode.sdc]
set_propagated_clock [all_clocks]

# Shift holds scan_en high, which leaves it untimed. Here it is free, so that
# its own arcs, its transitions between capture and shift, are timed too.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $scan_enable_port]
}

# With the clock boundary, every port is timed from or to the clk pin's edge.
if {$boundary eq "clock"} {
  set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] eq $clock_port ? [continue] : $port}}]
  set_input_delay 0 -clock $clock_port $data_inputs
  set_output_delay 0 -clock $clock_port [all_outputs]
}

# Slews and loads at the pins as in the other session. The budgets have timed
# the block already, so the parasitics are read again to take the new loads.
dict for {name pin} $other {
  set port [get_ports -quiet [list $name]]
  if {[llength $port] == 0} {
    continue
  }
  if {[dict get $pin direction] eq "input"} {
    foreach side {max min} {
      foreach edge {rise fall} {
        set_input_transition -$side -$edge [dict get $pin slew_${side}_$edge] $port
      }
    }
  } else {
    set_load [dict get $pin load] $port
  }
}
if {![dict exists $other $clock_port]} {
  set_input_transition $::env(PORTS_CLOCK_SLEW) [get_ports $clock_port]
}
read_spef $views_dir/$design.spef

# Clock facts for the other session: the period, the uncertainties, and the
# register that the port budgets count from, with its late and early arrival.
if {![info exists ::env(PORTS_OTHER)]} {
  set written $::env(PORTS_CLOCK).sdc
  write_sdc -digits 3 $written
  set text [read [open $written]]
  if {![regexp {create_clock -name \S+ -period ([0-9.]+)} $text -> period] ||
      ![regexp {set_clock_uncertainty -setup ([0-9.]+)} $text -> setup_uncertainty] ||
      ![regexp {set_clock_uncertainty -hold ([0-9.]+)} $text -> hold_uncertainty]} {
    stage_failed "no clock period or uncertainty in $written"
  }
  set ::clock_tree_built 1
  if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference]} {
    set reference [get_full_name [lindex [at_mean_arrival $clock_port] 3]]
  }
  set pin [get_pins $reference]
  set out [open $::env(PORTS_CLOCK) w]
  puts $out [list period $period setup_uncertainty $setup_uncertainty hold_uncertainty $hold_uncertainty \
    reference $reference reference_late [get_property $pin arrival_max_rise] \
    reference_early [get_property $pin arrival_min_rise] mean_arrival [mean_clock_arrival $clock_port]]
  close $out
  exit
}

# Comparison
# Each check compares the time at which the block's inside takes or gives the
# data at the pin: the required time at an input, the arrival at an output.
# What lies outside the pin (port delays, the wrapper's registers and wires)
# only moves the slack, by the unused part of the budget. A difference is
# positive where the other session is the more optimistic.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e29}
}

proc inside {values direction check edge} {
  set slack [dict get $values slack_[expr {$check eq "setup" ? "max" : "min"}]_$edge]
  set arrival [dict get $values arrival_[expr {$check eq "setup" ? "max" : "min"}]_$edge]
  if {![finite $slack]} {
    return ""
  }
  if {$direction eq "output"} {
    return $arrival
  }
  expr {$check eq "setup" ? $arrival + $slack : $arrival - $slack}
}

# The model check allows its interpolation bound on top of the tolerance
# that it is given.
set check_name $::env(PORTS_CHECK)
set other_name $::env(PORTS_SIDE)
set tolerance $::env(PORTS_TOLERANCE)
if {[dict exists $facts bound]} {
  set tolerance [expr {$tolerance + [dict get $facts bound]}]
}
set problems {}
set compared 0
set worst_difference 0.0
set worst_name ""
set worst_slack {setup {} hold {}}
set report [open $::env(PORTS_REPORT) w]
puts $report [format "%-20s %-6s %-5s %-4s %10s %10s %10s %10s" pin dir check edge flat other unused difference]

set flat_names {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || $name eq $clock_port} {
    continue
  }
  lappend flat_names $name
  if {![dict exists $other $name]} {
    lappend problems "no pin $name in the $other_name"
    continue
  }
  set theirs [dict get $other $name]

  # A port has no arrival property in this timer, but its pin has. A pin held
  # by case analysis still shows a slack here, which sign-off does not time.
  set pin [sta::get_port_pin $port]
  set held [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
  set ours {}
  foreach side {max min} {
    foreach edge {rise fall} {
      dict set ours slack_${side}_$edge [get_property $pin slack_${side}_$edge]
      dict set ours arrival_${side}_$edge [get_property $pin arrival_${side}_$edge]
    }
  }
  incr compared
  foreach check {setup hold} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    foreach edge {rise fall} {
      set flat_slack [dict get $ours slack_${side}_$edge]
      set other_slack [dict get $theirs slack_${side}_$edge]
      set flat_time [expr {$held ? "" : [inside $ours $direction $check $edge]}]
      set other_time [inside $theirs $direction $check $edge]
      if {$flat_time eq "" && $other_time eq ""} {
        continue
      }
      if {$flat_time eq ""} {
        lappend problems "$name: $check ($edge) in the $other_name, none in flat timing"
        continue
      }
      if {$other_time eq ""} {
        lappend problems "$name: no $check ($edge) in the $other_name"
        continue
      }
      set difference [expr {$other_time - $flat_time}]
      if {($direction eq "input") == ($check eq "hold")} {
        set difference [expr {-$difference}]
      }
      set unused [expr {$other_slack - $flat_slack - $difference}]
      puts $report [format "%-20s %-6s %-5s %-4s %10.2f %10.2f %10.2f %10.2f" \
        $name $direction $check $edge $flat_slack $other_slack $unused $difference]
      if {abs($difference) > abs($worst_difference)} {
        set worst_difference $difference
        set worst_name "$name $check"
      }
      if {abs($difference) > $tolerance} {
        lappend problems [format "%s: %s (%s) differs by %+.2f ps" $name $check $edge $difference]
      }
      set worst [dict get $worst_slack $check]
      if {$worst eq "" || $other_slack < [lindex $worst 0]} {
        dict set worst_slack $check [list $other_slack $name $flat_slack $unused]
      }
    }
  }
}
foreach name [dict keys $other] {
  if {$name ne $clock_port && $name ni $flat_names} {
    lappend problems "pin $name of the $other_name is no port of the block"
  }
}
close $report

# Summary
set part {}
if {[info exists ::env(PORTS_GRADE)]} {
  set part "$::env(PORTS_GRADE) "
}
set summary [format "%s %s%s %s: %d ports, largest difference %+.2f ps (%s), tolerance %.2f ps" \
  $check_name $part $corner $mode $compared $worst_difference $worst_name $tolerance]
if {[dict exists $facts bound]} {
  append summary [format " (interpolation bound %.2f ps, allowance %.2f ps)" [dict get $facts bound] $::env(PORTS_TOLERANCE)]
}
if {$boundary eq "budget"} {
  foreach check {setup hold} {
    lassign [dict get $worst_slack $check] slack name block unused
    if {$slack eq ""} {
      lappend problems "no $check slack in the $other_name"
      continue
    }
    append summary [format ", worst %s %+.1f ps at %s (block %+.1f, unused budget %.1f)" $check $slack $name $block $unused]
    if {$slack < 0} {
      lappend problems [format "%s misses %s by %.1f ps" $name $check [expr {-$slack}]]
    }
  }
}
foreach problem [lrange $problems 0 19] {
  puts "$check_name: $problem"
}
if {[llength $problems]} {
  puts "$summary: FAIL, [llength $problems] problems"
  exit 1
}
puts "$summary: PASS"
