# Global placement, timing-driven at the slow corner

source [file join [file dirname [info script]] common.tcl]

load_stage spares
read_mode_constraints $layout_sdc
check_constrained
set_layout_rules

global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

check_supply_pins
check_macros
save_stage place_global
