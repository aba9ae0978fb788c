# Setup timing of the synthesized netlist at SS in one mode, with ideal clocks and no wires
# laypnr -exit tools/synth_timing.tcl, with SLOW_LIBERTY, NETLIST, SYNTH_TOP, MODE and REPORT in the environment
foreach file $env(SLOW_LIBERTY) {
  read_liberty $file
}
read_verilog $env(NETLIST)
link_design $env(SYNTH_TOP)
read_sdc constraints/$env(MODE).sdc

set report [open $env(REPORT) w]
puts $report "mode $env(MODE)"
puts $report "worst slack [format %.1f [worst_slack -max]] ps"
puts $report "wns [format %.1f [worst_negative_slack -max]] ps"
puts $report "tns [format %.1f [total_negative_slack -max]] ps"
close $report

# Unconstrained endpoints and other gaps in the constraints
check_setup -verbose > $env(REPORT).setup

# Worst path of each pair of units
# A unit is the instance path of a register up to two levels (u_lookup.map_bank[3]),
# or the port's name for a port.
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set worst [dict create]
foreach path $paths {
  set ends {}
  foreach pin [list [$path startpoint] [$path endpoint]] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      lappend ends [regsub {\[.*} $name {}]
    } else {
      lappend ends [join [lrange [split [lindex [split $name /] 0] .] 0 end-1] .]
    }
  }
  set units [lmap unit $ends { regsub {^(u_\w+(\.[^.]+)?)\..*} $unit {\1} }]
  set slack [expr {[$path slack] * 1e12}]
  if {![dict exists $worst $units]} {
    dict set worst $units [list $slack 0 [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
  if {$slack < 0} {
    dict set worst $units [lreplace [dict get $worst $units] 1 1 [expr {[lindex [dict get $worst $units] 1] + 1}]]
  }
}

set rows {}
dict for {units record} $worst {
  lappend rows [list {*}$units {*}$record]
}
set report [open $env(REPORT) a]
puts $report [format "%-28s %-28s %9s %8s  %s" from to "slack ps" failing "worst path"]
foreach row [lrange [lsort -real -index 2 $rows] 0 19] {
  lassign $row from to slack failing start end
  puts $report [format "%-28s %-28s %9.1f %8d  %s -> %s" $from $to $slack $failing $start $end]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $env(REPORT).paths
