# Setup endpoints under a slack bound, by path class, on a routed layout
# with sign-off's parasitics. A class is the unit of the start point and the
# unit of the end point, with bank and lane indices folded.
#
# CLASS_ODB, CLASS_SPEF, CLASS_SDC, CLASS_LIBS (space separated),
# CLASS_BOUND and CLASS_PERIOD (ps, the libraries' unit), CLASS_OUT (folder)

set out $::env(CLASS_OUT)
file mkdir $out
set bound $::env(CLASS_BOUND)

foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASS_ODB)
read_spef $::env(CLASS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(CLASS_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

proc unit_of {name} {
  if {[string first . $name] < 0} {
    if {[regexp {^(bdict|pdict|probe|result|scan)_} $name -> prefix]} {
      return "port ${prefix}_*"
    }
    return "port $name"
  }
  set unit [join [lrange [split $name .] 0 end-1] .]
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  return $unit
}

proc get_pins_or_port {name} {
  set found [get_pins -quiet $name]
  if {[llength $found] == 0} {
    set found [get_ports $name]
  }
  return $found
}

proc instance_of {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  get_full_name [$pin instance]
}

# Every endpoint's worst path under the bound
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound]
set table [open $out/endpoints.tsv w]
puts $table "slack_ps\tstart\tend\tclass"
set classes {}
foreach end $ends {
  set slack [get_property $end slack]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set start [instance_of $start_pin]
  set finish [instance_of $end_pin]
  set class "[unit_of $start] -> [unit_of $finish]"
  puts $table [format "%.1f\t%s\t%s\t%s" $slack $start [get_full_name $end_pin] $class]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack [get_full_name $start_pin] [get_full_name $end_pin]]
  }
  lassign [dict get $classes $class] count worst worst_start worst_end
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_start [get_full_name $start_pin]
    set worst_end [get_full_name $end_pin]
  }
  dict set classes $class [list $count $worst $worst_start $worst_end]
}
close $table

# Make-up of each class's worst path, from the full report: launch clock
# latency, clock to output (or input delay), cells and wires of the data
# path, capture clock latency and the setup check.
proc make_up {text} {
  set launch 0.0
  set capture 0.0
  set first 0.0
  set cells 0.0
  set wires 0.0
  set setup 0.0
  set count 0
  set section launch_clock
  foreach line [split $text \n] {
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^ ]?)\s*(.*)$} $line -> delay time edge what]} {
      if {[string match *data*arrival* $line]} {
        set section capture_clock
      }
      continue
    }
    switch $section {
      launch_clock {
        if {[string match {*input external delay*} $what]} {
          set first $delay
          set section data
        } elseif {[regexp {/CLK \(|/clk \(|/rclk \(|/wclk \(} $what]} {
          set launch $time
          set section clock_to_output
        }
      }
      clock_to_output {
        # A clock gate's output is still clock. After an input path's
        # reference register comes its external delay.
        if {[string match {*/GCLK (*} $what]} {
          set section launch_clock
        } else {
          set first $delay
          set section data
        }
      }
      data {
        if {[regexp {\(in\)|\(out\)} $what]} {
          set wires [expr {$wires + $delay}]
        } elseif {[regexp {/[A-Z0-9_a-z]+ \(} $what] && [regexp {/(Y|QN|Q|CON|SN|dout|rd_out)[\[0-9\]]* \(} $what]} {
          set cells [expr {$cells + $delay}]
          incr count
        } else {
          set wires [expr {$wires + $delay}]
        }
      }
      capture_clock {
        if {[string match {*library setup time*} $what]} {
          set setup [expr {-$delay}]
        } elseif {[regexp {/CLK \(|/clk \(|/rclk \(|/wclk \(} $what]} {
          set capture $time
        }
      }
    }
  }
  list $launch $first $cells $count $wires $capture $setup
}

set period $::env(CLASS_PERIOD)
set summary [open $out/classes.tsv w]
puts $summary "endpoints\tworst_ps\tclass\tlaunch_ps\tfirst_ps\tcells_ps\tgates\twires_ps\tcapture_ps\tskew_ps\tsetup_ps\tworst_start\tworst_end"
set sorted [lsort -decreasing -integer -index 1 [lmap {class value} $classes {list $class [lindex $value 0]}]]
foreach entry $sorted {
  set class [lindex $entry 0]
  lassign [dict get $classes $class] count worst worst_start worst_end
  set report_file $out/[string map {" " "" ">" "_" "*" "N" "\[" "" "\]" "" "/" "_"} $class].rpt
  set from [get_ports -quiet $worst_start]
  if {[llength $from]} {
    report_checks -path_delay max -from $from -to [get_pins_or_port $worst_end] \
      -format full_clock_expanded -fields {input_pins} -digits 1 > $report_file
  } else {
    report_checks -path_delay max -through [get_pins $worst_start] -to [get_pins_or_port $worst_end] \
      -format full_clock_expanded -fields {input_pins} -digits 1 > $report_file
  }
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  if {![string match *slack* $text]} {
    error "no path from $worst_start to $worst_end in the report"
  }
  lassign [make_up $text] launch first cells gates wires capture setup
  if {$capture > $period * 0.5} {
    set capture [expr {$capture - $period}]
  }
  puts $summary [format "%d\t%.1f\t%s\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s" $count [expr {$worst}] $class \
    [expr {$launch}] [expr {$first}] [expr {$cells}] $gates [expr {$wires}] \
    [expr {$capture}] [expr {($capture - $launch)}] [expr {$setup}] $worst_start $worst_end]
}
close $summary
puts "timing classes: [llength $ends] endpoints under [expr {$bound}] ps in [dict size $classes] classes, written to $out"
