# Timing of the memory clock gates at one corner, on a routed layout with
# sign-off's parasitics: for each gate its enable's slack, its delay, and
# the clock arrivals at its clock pin and at the memory pin that it drives,
# with the worst slack of that memory's other inputs.
#
# GATE_ODB, GATE_SPEF, GATE_SDC, GATE_LIBS (space separated), GATE_CHECK
# (setup or hold), GATE_OUT (file)

set check $::env(GATE_CHECK)
if {$check ni {setup hold}} {
  error "GATE_CHECK is $check, not setup or hold"
}
set delay_kind [expr {$check eq "setup" ? "max" : "min"}]

foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
read_db $::env(GATE_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GATE_SPEF)] 1]
read_spef $::env(GATE_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
foreach sdc $::env(GATE_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

proc worst_slack_to {pins} {
  global delay_kind
  set worst ""
  foreach path [find_timing_paths -path_delay $delay_kind -to $pins -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $delay_kind path to [get_full_name [lindex $pins 0]]"
  }
  return $worst
}

# Memory clock pins and the gates that drive them
set memory_clock_pins {fakeram_256x64 {clk} fakeregfile_128x64 {rclk wclk}}
set rows {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![dict exists $memory_clock_pins $master]} {
    continue
  }
  foreach name [dict get $memory_clock_pins $master] {
    set pin [get_pins [get_full_name $cell]/$name]
    set driver ""
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq "" || ![string match ICG* [get_property [$driver instance] ref_name]]} {
      error "[get_full_name $pin] is not driven by a clock gate"
    }
    set gate [$driver instance]
    set gate_name [get_full_name $gate]
    set enable [get_pins $gate_name/ENA]
    set gate_clock [get_pins $gate_name/CLK]

    set enable_slack [worst_slack_to $enable]
    set inputs {}
    foreach other [get_pins -of_objects $cell -filter "direction == input"] {
      set other_name [lindex [split [get_full_name $other] /] end]
      if {$other_name ni {clk rclk wclk} && [get_nets -quiet -of_objects $other] ne ""} {
        lappend inputs $other
      }
    }
    set input_slack [worst_slack_to $inputs]
    lappend rows [list $gate_name [get_full_name $pin] [get_property $gate ref_name] $enable_slack $input_slack \
      [get_property $gate_clock arrival_${delay_kind}_rise] [get_property $pin arrival_${delay_kind}_rise]]
  }
}
if {[llength $rows] == 0} {
  error "no memory clock pin found"
}

set out [open $::env(GATE_OUT) w]
puts $out "gate\tmemory_pin\tcell\tenable_${check}_ps\tmemory_inputs_${check}_ps\tgate_clock_ps\tmemory_clock_ps\tgate_delay_ps"
foreach row [lsort -index 0 $rows] {
  lassign $row gate pin cell enable_slack input_slack gate_clock memory_clock
  puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $gate $pin $cell $enable_slack $input_slack \
    $gate_clock $memory_clock [expr {$memory_clock - $gate_clock}]]
}
close $out
puts "memory gates: [llength $rows], $check, [file tail $::env(GATE_OUT)]"
