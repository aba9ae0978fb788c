# Global placement, timing-driven at the slow corner

source [file join [file dirname [info script]] common.tcl]

load_stage spares
read_mode_constraints $layout_sdc
check_constrained
set_layout_rules

global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# Macro clock gates
# Each gate takes the faster cell and goes beside the clock pin that it
# drives, just off the macro's halo in the channel, so that the gated net is a short stub. Detailed
# placement then takes it to the nearest free site.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $memory_gate_cell]
set gates_placed 0
foreach iterm [macro_clock_pins] {
  set gate [macro_clock_gate $iterm]
  $gate swapMaster $gate_master
  set macro [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set halo [expr {round($macro_halo_x * $units)}]
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set x [expr {[$macro xMin] - $halo - $width}]
  } else {
    set x [expr {[$macro xMax] + $halo}]
  }
  set y [expr {$pin_y - $height / 2}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr gates_placed
}
puts "macro clock gates placed beside their pins: $gates_placed"

check_supply_pins
check_macros
save_stage place_global
