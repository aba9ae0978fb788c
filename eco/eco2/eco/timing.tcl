# ECO 2 timing: slack of the paths through every used spare, on the final
# layout's extracted wires

source [file join [file dirname [info script]] .. flow common.tcl]

load_stage_corners final
set ::clock_tree_built 1
read_mode_constraints $layout_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# Bounds of the plan, section ECO 2, Bounds (ps)
set setup_bound 150
set hold_bound 30

set spares {}
set table [open $::env(ECO_SPARES)]
while {[gets $table line] >= 0} {
  set spare [lindex [split $line \t] 0]
  if {$spare ni $spares} {
    lappend spares $spare
  }
}
close $table
if {![llength $spares]} {
  stage_failed "no used spare in $::env(ECO_SPARES)"
}

set report [open $build_dir/eco_timing.txt w]
puts $report "spare\tsetup_slow_ps\tsetup_endpoint\thold_fast_ps\thold_endpoint"
set problems {}
foreach spare $spares {
  set pin [get_pins -quiet $spare/Y]
  if {![llength $pin]} {
    stage_failed "no output pin $spare/Y"
  }
  set row [list $spare]
  foreach {delay scene bound} [list max slow $setup_bound min fast $hold_bound] {
    set paths [find_timing_paths -through $pin -path_delay $delay -scene $scene -group_path_count 1]
    if {![llength $paths]} {
      stage_failed "no timed path through $spare/Y at $scene"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    lappend row [format %.1f $slack] $endpoint
    if {$slack < $bound} {
      lappend problems [format "%s: %s slack %.1f ps at %s, bound %d ps" $spare $delay $slack $scene $bound]
    }
  }
  puts $report [join $row \t]
  puts [format "eco timing: %-22s setup %7s ps (slow), hold %7s ps (fast)" $spare [lindex $row 1] [lindex $row 3]]
}
close $report
if {[llength $problems]} {
  stage_failed "[llength $problems] paths through the used spares miss their bounds: [join $problems {; }]"
}
puts "eco timing: every path through the [llength $spares] used spares meets $setup_bound ps of setup at SS and $hold_bound ps of hold at FF"
