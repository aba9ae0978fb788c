# ECO 2 edit: the table's connections on Release 1.4's final database

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(ECO_BASE)
set_layout_rules
set block [ord::get_db_block]

# Pins of every net and place of every cell before the edit
proc pins_of {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {string cat PIN/ [$bterm getName]}]]
}
proc cell_place {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [pins_of $net]
  }
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_place $inst]
}

# Edit
# It runs inside an incremental global route, so the nets that it touches
# get new guides for the detailed route. The spare cells and their tie nets
# are dont_touch, and odb refuses to connect their pins (ODB-0369), so the
# marks are lifted for the edit and put back afterwards.
set untouchable {}
foreach kind {Inst Net} {
  foreach object [$block get${kind}s] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend untouchable [list $kind [$object getName]]
    }
  }
}
global_route -start_incremental
source $::env(ECO_EDIT)
foreach entry $untouchable {
  lassign $entry kind name
  set object [$block find$kind $name]
  if {$object ne "NULL"} {
    $object setDoNotTouch 1
  }
}

# A metal-only change leaves every cell where and what it was, fill included.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_place $inst]} {
    lappend moved $name
  }
  dict unset cells_before $name
}
lappend moved {*}[dict keys $cells_before]
if {[llength $moved]} {
  stage_failed "the edit adds, removes, moves or resizes [llength $moved] cells: [lrange $moved 0 9]"
}

# Nets whose pins changed lose their wires.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [pins_of $net]} {
    dict unset pins_before $name
    continue
  }
  dict unset pins_before $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $name
}
global_route -end_incremental
set removed [dict keys $pins_before]
puts "edit: [llength $changed] nets changed, [llength $removed] removed"
if {[llength $changed] == 0} {
  stage_failed "the edit changes no net"
}

set list [open $build_dir/edit_nets.txt w]
puts $list [join [lsort $changed] \n]
close $list
set list [open $build_dir/edit_removed.txt w]
puts -nonewline $list [join [lsort $removed] \n]
close $list

# Marks that DEF does not carry, for the database read back from DEF
set marks [open $build_dir/edit_marks.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $marks "inst [$inst getName] dont_touch"
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    puts $marks "inst [$inst getName] locked"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $marks "net [$net getName] dont_touch"
  }
}
close $marks
save_stage edit
