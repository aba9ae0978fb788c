# Routed layout: rule check, final files, and timing on extracted wires

source [file join [file dirname [info script]] common.tcl]

load_stage_corners fix
set ::clock_tree_built 1
if {!$parasitics_first} {
  read_mode_constraints $layout_sdc
  set_propagated_clock [all_clocks]
}
set_layout_rules

# Rule check
drt::check_drc -output_file $build_dir/final_drc.rpt
set violations [regexp -all -line {^violation type} [read [open $build_dir/final_drc.rpt]]]
if {$violations} {
  stage_failed "$violations rule violations after routing, listed in $build_dir/final_drc.rpt"
}

# Final files
# They are written before extraction, which drops the router's patches.
check_supply_pins
check_macros
save_stage final
write_verilog $build_dir/final.v

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
if {$parasitics_first} {
  read_mode_constraints $layout_sdc
  set_propagated_clock [all_clocks]
}

set report [open $build_dir/timing_final.txt w]
puts $report "layout mode, extracted wires"
foreach corner {slow fast} {
  puts $report [format "%s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
close $report
report_checks -path_delay max -scene slow -group_path_count 5 -format end >> $build_dir/timing_final.txt
report_checks -path_delay min -scene fast -group_path_count 5 -format end >> $build_dir/timing_final.txt
report_checks -path_delay max -scene slow -fields {fanout cap slew} >> $build_dir/timing_final.txt
report_checks -path_delay min -scene fast -fields {fanout cap slew} >> $build_dir/timing_final.txt
report_design_area >> $build_dir/timing_final.txt
puts [exec head -3 $build_dir/timing_final.txt]
