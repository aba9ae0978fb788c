# Hand-off views of the routed block: abstract, parasitics and constraints

source [file join [file dirname [info script]] common.tcl]

set views_dir build/views
if {[info exists ::env(VIEWS_BUILD_DIR)]} {
  set views_dir $::env(VIEWS_BUILD_DIR)
}
file mkdir $views_dir

load_stage final
set ::clock_tree_built 1

# Abstract
# Every layer that the block uses is blocked over the whole die, so the top
# routes nothing across it. The abstract comes before extraction, which drops
# the router's patches.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/$design.spef

# Constraints of the functional mode, one file for each part
# They are read on the extracted parasitics, so that the port budgets count
# from the same mean register arrival as in sign-off. The second read sets
# the clock and every port delay again, at the 800 MHz part's period.
foreach clock_grade {1000 800} suffix {{} _800} {
  read_mode_constraints [file join [file dirname $layout_sdc] func.sdc]
  set_propagated_clock [all_clocks]
  write_sdc -digits 3 $views_dir/$design$suffix.sdc
}
