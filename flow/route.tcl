# Global route, repair, fill and detailed route

source [file join [file dirname [info script]] common.tcl]

load_stage_corners cts
set ::clock_tree_built 1
if {!$parasitics_first} {
  read_mode_constraints $layout_sdc
  set_propagated_clock [all_clocks]
}
set_layout_rules

# Global route
# Without -allow_congestion the router stops where a gcell edge lacks tracks
# of its full capacity, and so does the stage. Edges that only use part of
# the quarter held in reserve are left to detailed routing.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
if {$parasitics_first} {
  read_mode_constraints $layout_sdc
  set_propagated_clock [all_clocks]
}

# Repair on global routes
global_route -start_incremental
repair_design
if {[info exists ::env(PNR_REPAIR_HOOK)]} {
  source $::env(PNR_REPAIR_HOOK)
}
repair_timing -setup -setup_margin $route_setup_margin
repair_hold
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_slack "global route"
report_checks -path_delay max -group_path_count 10 -format end
report_design_area

# Detailed routing is the long step, so it starts only with timing nearly met.
set setup_slack [worst_slack -max -scene slow]
set hold_slack [tcl::mathfunc::min [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
if {$setup_slack < -$route_setup_tolerance || $hold_slack < -$route_hold_tolerance} {
  stage_failed "timing on global routes is too far off for detailed routing (setup [format %.1f $setup_slack], hold [format %.1f $hold_slack] ps)"
}
if {[check_antennas -report_file $build_dir/route_antennas.rpt]} {
  repair_antennas
}

# Fill
# ASAP7 wants every row filled. Decaps take the gaps first, before the
# router, because their M1 shapes could break spacing to wires laid earlier.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

check_supply_pins
check_macros
save_stage route
