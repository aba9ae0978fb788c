# ECO fix: repair on the extracted wires of the rerouted layout, then route
# the nets that the repair changed. It saves the route checkpoint that the
# flow's final step reads.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage_corners reroute
set ::clock_tree_built 1
read_mode_constraints $layout_sdc
set_propagated_clock [all_clocks]
set_layout_rules

set block [ord::get_db_block]

# Extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reroute.spef
read_spef $build_dir/reroute.spef

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}
report_slack "rerouted"
report_checks -path_delay max -scene slow -format end -group_path_count 10

# Only new cells and changed nets may be touched
set kept {}
foreach name [split [string trim [read [open $build_dir/kept_nets.txt]]] \n] {
  dict set kept $name 1
}
set start_names {}
foreach name [split [string trim [read [open $build_dir/start_cells.txt]]] \n] {
  dict set start_names $name 1
}
proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $kept [string map {\\ {}} [$net getName]]]} {
    $net setDoNotTouch 1
  } else {
    dict set before [$net getName] [pins_of $net]
  }
}
set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend start_cells $inst
  }
}

# Repair
# The place and master of every cell are noted, since the ECO's own cells
# may be resized and moved, and their nets then need new wires.
set placed_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
repair_design
repair_timing -setup -setup_margin $eco_fix_margin
repair_hold
report_slack "repaired"

# Room for the repair's cells
# Fill comes out and the start cells stay where they are. The ECO's cells may
# move within the displacement limit, and the rows are filled again after
# legalizing.
remove_fillers
set status {}
foreach inst $start_cells {
  dict set status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement $eco_max_displacement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
dict for {inst value} $status {
  $inst setPlacementStatus $value
}
filler_placement $fill_cells
global_connect

# Nets that the repair changed lose their wires
set changed {}
global_route -start_incremental
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $before $name] || [dict get $before $name] ne [pins_of $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set place [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $placed_before [$inst getName]] || [dict get $placed_before [$inst getName]] ne $place} {
      set touched 1
    }
  }
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed [plain_name $net]
  }
}
global_route -end_incremental
puts "eco fix: [llength $changed] nets to route"
set report [open $build_dir/fixed_nets.txt w]
puts $report "# Nets routed again by eco/fix.tcl"
puts $report [join [lsort $changed] \n]
close $report

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $start_cells {
  $inst setDoNotTouch 0
}

detailed_route -output_drc $build_dir/fix_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# Chain and collar map of the finished layout
set chain_map $build_dir/scan_chains_final.map
write_eco_chain_map "eco/fix.tcl from $build_dir/reroute.odb"

check_supply_pins
check_macros
save_stage route
