# The timing model of one corner in a top of its own, timed as flat_ports.tcl times the block

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] block_timing.tcl]

set views_dir build/views
if {[info exists ::env(VIEWS_BUILD_DIR)]} {
  set views_dir $::env(VIEWS_BUILD_DIR)
}
set mode $::env(PORTS_MODE)
set model $::env(MODEL_LIB)
set slew $::env(PORTS_SLEW)
set load $::env(PORTS_LOAD)
set clock [read_clock_facts $::env(PORTS_CLOCK)]

read_lef $tech_lef
read_lef $views_dir/$design.lef
read_liberty $model
read_verilog $::env(PORTS_NETLIST)
link_design ${design}_ports

# Clock at the clk pin, and every other port timed from or to its edge
set_block_clock $clock [get_ports $clock_port]
set_top_derates
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports $scan_enable_port]
}
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] eq $clock_port ? [continue] : $port}}]
set_input_delay 0 -clock $clock_port $data_inputs
set_output_delay 0 -clock $clock_port [all_outputs]
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]

# Interpolation
# The check's tolerance must cover what linear interpolation between the
# table points can miss. For each setup, hold and clock-to-output table, the
# error at the comparison point is bounded by half the product of its
# distances to the neighbouring points times the largest second derivative
# that any row of the table shows around them, summed over both axes. A
# point on or beyond a table's edge adds nothing.
proc second_derivative {axis values at} {
  set largest 0.0
  foreach first [list [expr {$at - 1}] $at] {
    if {$first < 0 || $first + 2 >= [llength $axis]} {
      continue
    }
    lassign [lrange $axis $first $first+2] a b c
    lassign [lrange $values $first $first+2] fa fb fc
    set curvature [expr {2.0 * (($fc - $fb) / ($c - $b) - ($fb - $fa) / ($b - $a)) / ($c - $a)}]
    set largest [expr {max($largest, abs($curvature))}]
  }
  return $largest
}

proc axis_bound {axis rows point} {
  if {$point <= [lindex $axis 0] || $point >= [lindex $axis end]} {
    return 0.0
  }
  set at 0
  while {[lindex $axis $at+1] < $point} {
    incr at
  }
  set span [expr {($point - [lindex $axis $at]) * ([lindex $axis $at+1] - $point) / 2.0}]
  set bound 0.0
  foreach values $rows {
    set bound [expr {max($bound, $span * [second_derivative $axis $values $at])}]
  }
  return $bound
}

set text [read [open $model]]
set templates {}
foreach {- name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $text] {
  set axes {}
  foreach {- number variable} [regexp -all -inline {variable_(\d) : (\w+);} $body] {
    regexp "index_$number\\(\"(\[^\"\]*)\"\\)" $body -> index
    lappend axes $variable [split $index ,]
  }
  dict set templates $name $axes
}
set point [dict create related_pin_transition $slew constrained_pin_transition $slew \
  input_net_transition $slew total_output_net_capacitance $load]
set bound 0.0
foreach group [lrange [split [string map {timing() \x01} $text] \x01] 1 end] {
  if {![regexp {timing_type : (\w+);} $group -> type] || $type ni {setup_rising hold_rising rising_edge}} {
    continue
  }
  foreach {- kind template values} [regexp -all -inline {(constraint|cell_rise|cell_fall)\((\w+)\)\s*\{\s*values\(([^;]*)\);} $group] {
    set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {split [string trim $row \"] ,}]
    lassign [dict get $templates $template] first_name first_axis second_name second_axis
    if {$second_name eq ""} {
      set table_bound [axis_bound $first_axis $rows [dict get $point $first_name]]
    } else {
      set columns [lmap column [lsearch -all [lindex $rows 0] *] {lmap row $rows {lindex $row $column}}]
      set table_bound [expr {[axis_bound $first_axis $columns [dict get $point $first_name]] +
        [axis_bound $second_axis $rows [dict get $point $second_name]]}]
    }
    set bound [expr {max($bound, $table_bound)}]
  }
}

write_block_pins $::env(PORTS_OTHER) u_block [list bound $bound] $load
