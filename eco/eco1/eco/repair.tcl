# ECO repair: new and changed nets only, on the start's sign-off parasitics

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage_corners scan
set ::clock_tree_built 1
read_mode_constraints $layout_sdc
set_propagated_clock [all_clocks]
set_layout_rules

set block [ord::get_db_block]

# Pins of every net, for the parasitics filter
write_connections $build_dir/connections.txt

# Parasitics
# Nets whose pins are as at the start keep the sign-off extraction and their
# wires, and no step may touch them. The
# others are estimated from global routes, as in the start's route stage,
# and so are those that the repair makes. Estimates from the placement read
# 60 ps better than the extracted wires on the incrementer chains.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build_dir/repair_congestion.rpt
estimate_parasitics -global_routing
foreach {scene corner} $eco_parasitics {
  set spef $build_dir/start_$corner.spef
  if {[catch {exec python3 scripts/eco_spef.py --spef $eco_parasitics_dir/$corner.spef \
      --start $build_dir/start_connections.txt --connections $build_dir/connections.txt --out $spef --kept $build_dir/kept_nets.txt} message]} {
    stage_failed "parasitics of $corner: $message"
  }
  puts $message
  read_spef -corner $scene $spef
}

# Only new cells and changed nets may be touched
set kept {}
foreach name [split [string trim [read [open $build_dir/kept_nets.txt]]] \n] {
  dict set kept $name 1
}
set start_names {}
foreach name [split [string trim [read [open $build_dir/start_cells.txt]]] \n] {
  dict set start_names $name 1
}
set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend start_cells $inst
  }
}

foreach net [$block getNets] {
  if {[dict exists $kept [string map {\\ {}} [$net getName]]]} {
    $net setDoNotTouch 1
  }
}

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}
report_slack "before repair"
report_checks -path_delay max -scene slow -through [get_pins -of_objects [get_cells eco1_*]] -format end -group_path_count 5
report_checks -path_delay min -scene fast -format end -group_path_count 10

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold
report_slack "after repair"

# Legalization of what the repair added
# Start cells stay, and the ECO's own cells may move within the limit.
set start_status {}
foreach inst $start_cells {
  dict set start_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement $eco_max_displacement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
dict for {inst status} $start_status {
  $inst setPlacementStatus $status
}
global_route -end_incremental
estimate_parasitics -global_routing
foreach {scene corner} $eco_parasitics {
  read_spef -corner $scene $build_dir/start_$corner.spef
}
report_slack "after legalization"

foreach inst $start_cells {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
check_supply_pins
check_macros
save_stage repair
