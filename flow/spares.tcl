# Spare cells: groups for metal-only fixes, fixed before global placement

source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap
read_mode_constraints $layout_sdc

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $units}}]
lassign $core_box core_left core_bottom core_right core_top

proc um {value} {
  expr {double($value) / $::units}
}

# Fields
# The band between the walls splits where the walls' inner edges change, at
# the staging macros. A piece over a channel takes its west neighbour's
# edges, as its own rows belong to the channel's fence.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set wall_end [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 2}]]
set edges [list $core_left $wall_end]
foreach macro $macros {
  lappend edges [lindex $macro 0] [lindex $macro 2]
}
set edges [lsort -real -unique $edges]

# Past the end of the shorter wall, the piece reaches the core's edge on
# that side.
set south_end $core_left
set north_end $core_left
foreach macro $macros {
  lassign $macro x1 y1 x2 y2
  if {$y1 == $core_bottom} {
    set south_end [expr {max($south_end, $x2)}]
  } elseif {$y2 == $core_top} {
    set north_end [expr {max($north_end, $x2)}]
  }
}

set pieces {}
set south_top $core_bottom
set north_bottom $core_top
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set middle [expr {($left + $right) / 2}]
  set south {}
  set north {}
  foreach macro $macros {
    lassign $macro x1 y1 x2 y2
    if {$x1 <= $middle && $middle <= $x2} {
      if {$y1 == $core_bottom} {
        lappend south $y2
      } elseif {$y2 == $core_top} {
        lappend north $y1
      }
    }
  }
  if {[llength $south]} {
    set south_top [tcl::mathfunc::max {*}$south]
  } elseif {$middle > $south_end} {
    set south_top $core_bottom
  }
  if {[llength $north]} {
    set north_bottom [tcl::mathfunc::min {*}$north]
  } elseif {$middle > $north_end} {
    set north_bottom $core_top
  }
  set last [lindex $pieces end]
  if {[llength $last] && [lindex $last 1] == $south_top && [lindex $last 3] == $north_bottom} {
    lset pieces end 2 $right
  } else {
    lappend pieces [list $left $south_top $right $north_bottom]
  }
}

set fields {}
foreach piece $pieces {
  lappend fields [list band $piece]
}
if {$wall_end < $core_right} {
  lappend fields [list east [list $wall_end $core_bottom $core_right $core_top]]
}
# Channels are fields of their own. The other fences lie in the band or the
# west field already.
foreach region [$block getRegions] {
  if {![string match channel_* [$region getName]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend fields [list [$region getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
  }
}

# Group grid of each field
# The fewest groups on a regular grid that keep every point of the field
# within the reach: a grid of nx by ny leaves w / 2nx + h / 2ny at a corner.
set groups {}
foreach field $fields {
  lassign $field name box
  lassign $box x1 y1 x2 y2
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set best {}
  for {set across 1} {$across <= 50} {incr across} {
    set left_over [expr {$spare_reach - $width / (2.0 * $across)}]
    if {$left_over <= 0} {
      continue
    }
    set up [expr {max(1, int(ceil($height / (2.0 * $left_over))))}]
    if {![llength $best] || $across * $up < [lindex $best 0] * [lindex $best 1]} {
      set best [list $across $up]
    }
  }
  if {![llength $best]} {
    stage_failed "field $name ($box) takes no grid within $spare_reach um"
  }
  lassign $best across up
  set reach [expr {$width / (2.0 * $across) + $height / (2.0 * $up)}]
  puts [format "spares: field %s %.2f x %.2f um at (%.2f, %.2f): %d x %d groups, reach %.2f um" \
    $name $width $height $x1 $y1 $across $up $reach]
  for {set row 0} {$row < $up} {incr row} {
    for {set column 0} {$column < $across} {incr column} {
      lappend groups [list $name [expr {$x1 + ($column + 0.5) * $width / $across}] \
        [expr {$y1 + ($row + 0.5) * $height / $up}]]
    }
  }
}
if {[llength $groups] != $spare_groups} {
  stage_failed "the fields take [llength $groups] spare groups, the plan counts $spare_groups"
}

# Rows and what already sits in them
# Rows are cut around the macros and their halos. Only taps and end caps are
# placed so far, and earlier groups join them as they are placed. Every
# cell keeps the placement padding on both sides clear of its neighbours'
# padding, as the legalizer checks for fixed cells too, which also leaves a
# later fix room to reach the pins.
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set padding [expr {$place_padding * round($site_width * $units)}]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [expr {[$box xMin] - $padding}] [expr {[$box xMax] + $padding}]]
  }
}

# Row of a point, or the row next to it on one side
proc row_at {x y {shift 0}} {
  global row_list
  set found {}
  foreach entry $row_list {
    lassign $entry row x1 y1 x2 y2
    if {$x1 <= $x && $x < $x2 && $y1 <= $y && $y < $y2} {
      set found $entry
    }
  }
  if {$found eq "" || $shift == 0} {
    return $found
  }
  lassign $found row x1 y1 x2 y2
  set y [expr {$shift > 0 ? $y2 : $y1 - 1}]
  return [row_at $x $y]
}

# Leftmost free site at or after x in a row for a cell of a width (DBU)
proc free_site {entry x width} {
  global taken padding
  lassign $entry row x1 y1 x2 y2
  set step [[$row getSite] getWidth]
  set x [expr {$x1 + int(ceil(double($x - $x1) / $step)) * $step}]
  set occupied [expr {[dict exists $taken $y1] ? [dict get $taken $y1] : {}}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $occupied {
      lassign $span left right
      if {$x - $padding < $right && $left < $x + $width + $padding} {
        set x [expr {$x1 + int(ceil(double($right + $padding - $x1) / $step)) * $step}]
        set moved 1
      }
    }
  }
  if {$x + $width > $x2} {
    return ""
  }
  return $x
}

# Nets the flops need
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stage_failed "no net on port $name"
  }
  return [$bterm getNet]
}
set clock_net [port_net $clock_port]
set scan_enable [port_net $scan_enable_port]

# Groups
# Every input of a spare gate and the D pin of a spare flop sit on the
# group's tie net, and gate outputs stay open. The flops take the clock, so
# the tree gets them as free-running sinks, and the stitch puts them on a
# chain. Gates and ties are kept from repair. The flops are not, because the
# tree, the stitch and the chain order must still reconnect them.
set cells [list [list tie $spare_tie]]
dict for {kind count} $spare_group {
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list ${kind}_$index $kind]
  }
}
set group_number 0
set placed 0
foreach group $groups {
  lassign $group field x y
  set prefix [format "%sg%02d_" $spare_prefix $group_number]
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]
  set rows [list [row_at $x $y] [row_at $x $y 1]]
  if {[lindex $rows 0] eq "" || [lindex $rows 1] eq ""} {
    set rows [list [row_at $x $y] [row_at $x $y -1]]
  }
  if {[lindex $rows 0] eq "" || [lindex $rows 1] eq ""} {
    stage_failed "no two rows at the centre of group $group_number ($field)"
  }
  set fence [expr {$field in {band east} ? "NULL" : [$block findGroup $field]}]

  # Each cell goes to the row with less width so far, and each row's cells
  # are centred on the group.
  set members {}
  set row_width {0 0}
  foreach cell $cells {
    lassign $cell name kind
    set master [$db findMaster ${kind}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
      stage_failed "no master ${kind}_ASAP7_75t_$spare_flavour"
    }
    set side [expr {[lindex $row_width 1] < [lindex $row_width 0]}]
    lset row_width $side [expr {[lindex $row_width $side] + [$master getWidth] + 2 * $padding}]
    lappend members [list $prefix$name $master $side]
  }
  set cursor [lmap width $row_width {expr {$x - $width / 2}}]
  set tie_net [odb::dbNet_create $block ${prefix}low]
  foreach member $members {
    lassign $member name master side
    set entry [lindex $rows $side]
    set site [free_site $entry [lindex $cursor $side] [$master getWidth]]
    if {$site eq ""} {
      stage_failed "no room for $name in its row"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [[lindex $entry 0] getOrient]
    $inst setLocation $site [lindex $entry 2]
    $inst setPlacementStatus FIRM
    dict lappend taken [lindex $entry 2] [list [expr {$site - $padding}] [expr {$site + [$master getWidth] + $padding}]]
    lset cursor $side [expr {$site + [$master getWidth]}]
    if {$fence ne "NULL"} {
      $fence addInst $inst
    }

    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$master getName] eq "${spare_tie}_ASAP7_75t_$spare_flavour"} {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      } elseif {[string match SDFH* [$master getName]]} {
        switch $pin {
          D {$iterm connect $tie_net}
          CLK {$iterm connect $clock_net}
          SE {$iterm connect $scan_enable}
          QN {$iterm connect [odb::dbNet_create $block ${name}_scan]}
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {[string match SDFH* [$master getName]]} {
      [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
    } else {
      $inst setDoNotTouch 1
    }
    incr placed
  }
  set loads [expr {[llength [$tie_net getITerms]] - 1}]
  if {$loads > 32} {
    stage_failed "the tie net of group $group_number has $loads loads"
  }
  $tie_net setDoNotTouch 1
  incr group_number
}
global_connect
puts "spares: $placed cells in $group_number groups"

check_supply_pins
check_macros
save_stage spares
