# Clock latency and skew by corner and sink group, the macro tap offsets, and the tree's cells, wire and capacitance

source [file join [file dirname [info script]] common.tcl]

set stage $::env(CLOCK_STAGE)
set report $build_dir/clock_$stage.txt
load_stage_corners $stage
set ::clock_tree_built 1
read_mode_constraints $layout_sdc
set_propagated_clock [all_clocks]
set_layout_rules

# The routed layout is timed on extracted wires, the others on estimates.
if {$stage eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/clock_$stage.spef
  read_spef $build_dir/clock_$stage.spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set register_pins {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend register_pins [get_pins [plain_name $inst]/CLK]
  }
}
set macro_pins [lmap iterm [macro_clock_pins] {iterm_pin $iterm}]

# The tree's own registers leave out those with a late clock on purpose and
# the spare flops, which carry no function. Their skew is the one that the
# tree is built to bound.
set tree_pins {}
foreach pin $register_pins {
  set name [get_full_name $pin]
  set own 1
  foreach pattern [concat $late_clock_registers [list $spare_prefix*]] {
    if {[string match $pattern $name]} {
      set own 0
    }
  }
  if {$own} {
    lappend tree_pins $pin
  }
}

set out [open $report w]
puts $out "clock $clock_port after $stage, $parasitics; mid arrival of the rising edge (ps)"
puts $out ""
puts $out [format "%-6s %-10s %6s %8s %8s %8s %8s" corner group sinks min mean max skew]
set register_latencies {}
foreach corner {slow fast} {
  foreach group {registers tree macros} pins [list $register_pins $tree_pins $macro_pins] {
    set latencies [lmap pin $pins {mid_arrival $pin $corner}]
    if {$group eq "registers"} {
      dict set register_latencies $corner $latencies
    }
    set least [tcl::mathfunc::min {*}$latencies]
    set most [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $out [format "%-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $corner $group [llength $pins] $least $mean $most [expr {$most - $least}]]
  }
}

# Earliest and latest registers
# Each with the cell that drives its clock pin and the gate above that, if
# any, so that the skew can be traced to its branches.
proc clock_branch {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  set driver [[driver_of [[$inst findITerm CLK] getNet]] getInst]
  set branch "[plain_name $driver] ([[$driver getMaster] getName])"
  set above [driver_of [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]]
  set gate [$above getInst]
  if {[string match ICG* [[$gate getMaster] getName]]} {
    append branch " behind [plain_name $gate]"
  }
  return $branch
}

puts $out ""
puts $out [format "%-6s %-6s %8s  %-60s %s" corner end arrival register "clock driver"]
foreach corner {slow fast} {
  set ordered [lsort -real -index 0 [lmap latency [dict get $register_latencies $corner] pin $register_pins {list $latency $pin}]]
  foreach end {early late} entries [list [lrange $ordered 0 4] [lreverse [lrange $ordered end-4 end]]] {
    foreach entry $entries {
      lassign $entry latency pin
      puts $out [format "%-6s %-6s %8.1f  %-60s %s" $corner $end $latency [get_full_name $pin] [clock_branch $pin]]
    }
  }
}

# Each tap must lead its launching registers by the offset at FF.
puts $out ""
puts $out [format "%-30s %-6s %10s %10s %8s" tap corner macros registers offset]
set short {}
foreach net [$block getNets] {
  if {![string match channel_*_clock [$net getName]]} {
    continue
  }
  foreach corner {slow fast} {
    lassign [tap_offset $net $corner] macro_latency launch_latency offset
    puts $out [format "%-30s %-6s %10.1f %10.1f %8.1f" [$net getName] $corner $macro_latency $launch_latency $offset]
    if {$corner eq "fast" && $offset < $macro_tap_offset} {
      lappend short [$net getName]
    }
  }
}

# Clock tree figures
# The walk starts at the port and goes on through buffers, inverters, delay
# cells and clock gates. Any other load on a tree net is listed, so that a
# clock used as data shows up here. Registers behind a clock gate are kept
# apart, because only the free-running part of the tree toggles every cycle.
set units [$block getDbUnitsPerMicron]
set tree_nets {}
set cell_counts {}
set gate_count 0
set register_sinks 0
set gated_sinks 0
set macro_sinks 0
set leaf_counts {free 0 gated 0}
set other_loads {}
set front [list [list [[$block findBTerm $clock_port] getNet] free]]
while {[llength $front]} {
  set front [lassign $front entry]
  lassign $entry net domain
  lappend tree_nets $net
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      dict incr cell_counts $master
      lappend front [list [[$inst findITerm Y] getNet] $domain]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      dict incr cell_counts $master
      incr gate_count
      lappend front [list [[$inst findITerm GCLK] getNet] gated]
    } elseif {[string match SDFH* $master] && $pin eq "CLK"} {
      incr registers
    } elseif {[dict exists $macro_clock_pin_names $master] && $pin in [dict get $macro_clock_pin_names $master]} {
      incr macro_sinks
    } else {
      lappend other_loads "[plain_name $inst]/$pin"
    }
  }
  set front [lsearch -all -inline -not -index 0 $front NULL]
  incr register_sinks $registers
  if {$registers} {
    dict incr leaf_counts $domain
    if {$domain eq "gated"} {
      incr gated_sinks $registers
    }
  }
}

# Routed nets have their wires in the database. Others are taken at the
# half-perimeter of their pins.
set routed_length 0
set estimated_length 0
set estimated_nets 0
foreach net $tree_nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$wire getLength] > 0} {
    set routed_length [expr {$routed_length + [$wire getLength]}]
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] > 1} {
    set estimated_length [expr {$estimated_length + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  incr estimated_nets
}
if {$estimated_nets == 0} {
  set length_source routed
} elseif {$estimated_nets == [llength $tree_nets]} {
  set length_source "placed, half-perimeter"
} else {
  set length_source "routed but $estimated_nets nets by half-perimeter"
}

puts $out ""
puts $out "clock tree of $clock_port after $stage: wire length $length_source, capacitance $parasitics (max)"
puts $out ""
puts $out [format "%-40s %10s" item value]
puts $out [format "%-40s %10d" nets [llength $tree_nets]]
foreach master [lsort [dict keys $cell_counts]] {
  puts $out [format "%-40s %10d" $master [dict get $cell_counts $master]]
}
puts $out [format "%-40s %10d" "clock gates" $gate_count]
puts $out [format "%-40s %10d" "register clock pins" $register_sinks]
puts $out [format "%-40s %10d" "register clock pins behind gates" $gated_sinks]
puts $out [format "%-40s %10d" "leaf cells, free-running" [dict get $leaf_counts free]]
puts $out [format "%-40s %10d" "leaf cells, behind gates" [dict get $leaf_counts gated]]
puts $out [format "%-40s %10d" "macro clock pins" $macro_sinks]
puts $out [format "%-40s %10d" "other loads" [llength $other_loads]]
puts $out [format "%-40s %10.1f" "wire length (um)" [expr {double($routed_length + $estimated_length) / $units}]]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set wire_cap 0.0
  set pin_cap 0.0
  foreach net $tree_nets {
    set sta_net [get_nets -quiet [plain_name $net]]
    if {[llength $sta_net] != 1} {
      stage_failed "the timer finds [llength $sta_net] nets named [plain_name $net]"
    }
    set wire_cap [expr {$wire_cap + [$sta_net wire_capacitance $scene max]}]
    set pin_cap [expr {$pin_cap + [$sta_net pin_capacitance $scene max]}]
  }
  puts $out [format "%-40s %10.1f" "$corner wire capacitance (fF)" [expr {$wire_cap * 1e15}]]
  puts $out [format "%-40s %10.1f" "$corner pin capacitance (fF)" [expr {$pin_cap * 1e15}]]
}
if {[llength $other_loads]} {
  puts $out ""
  puts $out "other loads on the tree: [lrange $other_loads 0 9]"
}
close $out
puts [exec cat $report]
if {[llength $short]} {
  stage_failed "taps under $macro_tap_offset ps ahead at FF: $short"
}
