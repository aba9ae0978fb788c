# Hold fix on the extracted wires of the routed layout

source [file join [file dirname [info script]] common.tcl]

load_stage_corners route
set ::clock_tree_built 1
if {!$parasitics_first} {
  read_mode_constraints $layout_sdc
  set_propagated_clock [all_clocks]
}
set_layout_rules

set block [ord::get_db_block]

# Extracted wires
# Hold was repaired on global routes, and the detailed routes of many short
# scan links come out lighter than their estimates. The wires are those of
# sign-off's extraction of the routed DEF (flow/extract.tcl).
read_spef $build_dir/route.spef
if {$parasitics_first} {
  read_mode_constraints $layout_sdc
  set_propagated_clock [all_clocks]
}
report_slack "routed"
report_checks -path_delay min -scene fast -format end -group_path_count 10

# Pins of every net and place of every cell before the repair
proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [pins_of $net]
  }
}
set cells_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Repair
# Only the ends that miss the margin get delay cells here, since the wires
# are final and nothing is left to keep in hand for.
if {[info exists ::env(PNR_FIX_HOOK)]} {
  set hold_hook $::env(PNR_FIX_HOOK)
}
repair_hold
report_slack "repaired"
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added
  }
}

# Room for the new cells
# Fill comes out and every routed cell is locked, so only the repair's cells
# move to free sites. The rows are filled again afterwards.
remove_fillers
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose
dict for {inst value} $status {
  $inst setPlacementStatus $value
}
filler_placement $fill_cells
global_connect

# Nets whose pins or cells changed lose their wires and are routed again.
set changed {}
global_route -start_incremental
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pins_of $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set place [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $place} {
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
puts "hold fix: $added cells added, [llength $changed] nets to route"

detailed_route -output_drc $build_dir/fix_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

check_supply_pins
check_macros
save_stage fix
