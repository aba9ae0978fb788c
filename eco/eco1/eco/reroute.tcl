# ECO reroute: fill, then route again only the nets whose pins changed

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage_corners repair
set ::clock_tree_built 1
read_mode_constraints $layout_sdc
set_propagated_clock [all_clocks]
set_layout_rules

set block [ord::get_db_block]

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Nets whose pins are not those of the start lose their wires. The repair
# step wrote the names of the others.
set kept {}
foreach name [split [string trim [read [open $build_dir/kept_nets.txt]]] \n] {
  dict set kept $name 1
}
set rerouted {}
global_route -start_incremental
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $kept [string map {\\ {}} [$net getName]]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [plain_name $net]
}
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt
puts "eco route: [llength $rerouted] nets to route"
set report [open $build_dir/rerouted_nets.txt w]
puts $report "# Nets routed again by eco/route.tcl"
puts $report [join [lsort $rerouted] \n]
close $report

detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

check_supply_pins
check_macros
save_stage reroute
