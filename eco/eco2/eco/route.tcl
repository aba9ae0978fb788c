# ECO 2 route: the changed nets, with every other wire held

source [file join [file dirname [info script]] .. flow common.tcl]

# This session starts from the edited DEF, and only its DEF is kept: the
# held nets are special here and nowhere else.
read_libraries
read_def $build_dir/edit.def
read_mode_constraints $layout_sdc
set_propagated_clock [all_clocks]
set_layout_rules
set block [ord::get_db_block]

set list [open $build_dir/edit_nets.txt]
set changed [split [string trim [read $list]] \n]
close $list
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    stage_failed "changed net $name is not in the design"
  }
}

# Held nets
# The router moves wires of other nets to make way, whatever their wire type
# or dont_touch mark, but never a special net's. Each routed net that stays
# becomes special for this session, its wire turned shape by shape into
# special wire.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $changed} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held: $held nets as special wire, [llength $changed] nets to route"

global_route
detailed_route -output_drc $build_dir/held_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

drt::check_drc -output_file $build_dir/held_check.rpt
set violations [regexp -all -line {^violation type} [read [open $build_dir/held_check.rpt]]]
puts "held route: $violations rule violations"
if {$violations} {
  stage_failed "$violations rule violations after the held route, listed in $build_dir/held_check.rpt"
}

write_def $build_dir/held.def
