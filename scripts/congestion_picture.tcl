# Routing congestion map of a placed layout from its DEF (openroad,
# QT_QPA_PLATFORM=offscreen): the global routes' usage against the tracks,
# with a quarter of each layer held back as in the flow. The DEF and the
# picture come from LAYOUT_DEF and LAYOUT_PICTURE.

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

source $tracks_script
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion

set height [expr {double([[[ord::get_db_block] getBBox] getDY]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Misc/Scale bar" visible true
}
set pixels 800
if {[info exists ::env(LAYOUT_PIXELS)]} {
  set pixels $::env(LAYOUT_PIXELS)
}
append view "save_image -resolution [expr {$height / $pixels}] $::env(LAYOUT_PICTURE)"
gui::show $view false
exit
