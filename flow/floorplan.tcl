# Floorplan: outline, macro walls, channels, pins and taps

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist
link_design $design
read_mode_constraints $layout_sdc
check_constrained

# Outline
# The die is the core, so that the macros can stand flush with its edges.
puts [format "core %d rows x %d sites: %.3f x %.3f um, %.0f um2 (goal %.0f um2, height goal %.2f um)" \
  $core_rows $core_sites $core_width $core_height [expr {$core_width * $core_height}] $core_area $height_goal]
initialize_floorplan -site $site \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $tracks_script

# Macro walls
foreach entry [macro_plan] {
  lassign $entry inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
check_macros

# Channel fences
# Each channel is an exclusive region for its two banks' collars and output
# buffers: the registers under the names in channel_members, and the cells
# that drive or read a macro pin. Everything else, the bank queues included,
# stays out and sits at the channel's mouth.
set block [ord::get_db_block]
set fenced 0
foreach {wall pairs} $walls {
  foreach pair $pairs {
    lassign $pair west_group west_index east_group east_index
    set west [find_macro $west_group $west_index]
    set east [find_macro $east_group $east_index]
    set name channel_${west_group}_${west_index}_${east_index}
    set low [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
    set high [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [[$west getBBox] xMax] $low [[$east getBBox] xMin] $high
    set group [odb::dbGroup_create $region $name]
    foreach macro [list $west $east] {
      foreach inst [channel_cells $macro] {
        if {[$inst getGroup] eq "NULL"} {
          $group addInst $inst
          incr fenced
        }
      }
    }
  }
}
puts "channel fences: $fenced cells"

# Queue regions
# Each pair's bank queue registers are held in the band at its channel's
# mouth, between the macros' address pins and the crossbar buses. Left
# free, the placer pulls them towards the reorder buffer's head at the east
# end. Regions are fences (other cells stay out), so each is sized from its
# registers' area: the mouth's width, and rows enough to fill it to
# queue_region_fill. The queues' logic places freely around them.
proc region_members {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set inst_name [plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc members_area {members} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

proc hold_in_region {name box members} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  if {[llength $members] == 0} {
    stage_failed "region $name has no members"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {expr {round($value * $units)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, %.1f um2 in %.2f %.2f %.2f %.2f" $name [llength $members] \
    [members_area $members] {*}$box]
}

if {$queue_region_fill > 0} {
  set units [$block getDbUnitsPerMicron]
  foreach {wall pairs} $walls {
    foreach pair $pairs {
      lassign $pair west_group west_index east_group east_index
      if {[string match staging* $west_group]} {
        continue
      }
      set west [find_macro $west_group $west_index]
      set east [find_macro $east_group $east_index]
      set patterns {}
      foreach macro [list $west $east] {
        set bank [string range [plain_name $macro] 0 end-[string length u_ram.u_macro]]
        lappend patterns [string map {\[ \\[ \] \\]} $bank]u_queue.*
      }
      set members [region_members $patterns]
      set x1 [expr {double([[$west getBBox] xMax]) / $units - $queue_region_margin}]
      set x2 [expr {double([[$east getBBox] xMin]) / $units + $queue_region_margin}]
      set rows [expr {int(ceil([members_area $members] / $queue_region_fill / ($x2 - $x1) / $row_height))}]
      set depth [expr {$rows * $row_height}]
      if {$wall eq "north"} {
        set y2 [expr {double(min([[$west getBBox] yMin], [[$east getBBox] yMin])) / $units}]
        set y1 [expr {$y2 - $depth}]
      } else {
        set y1 [expr {double(max([[$west getBBox] yMax], [[$east getBBox] yMax])) / $units}]
        set y2 [expr {$y1 + $depth}]
      }
      hold_in_region queue_${west_group}_${west_index}_${east_index} [list $x1 $y1 $x2 $y2] $members
    }
  }
}

# West registers
# The registers of the probe port's handshake and the reset input register
# stay at the west edge beside their pins. The decoder and the reset tree
# draw them east otherwise.
if {[llength $west_region]} {
  hold_in_region west_registers $west_region [region_members $west_region_members]
}

# Pins
# The chip wires to the signal pins where an earlier release placed them, so
# each takes its layer, shape and place from that release's list. The
# ranges place them only for an outline without such a list.
if {$pin_places ne ""} {
  set units [$block getDbUnitsPerMicron]
  set placed 0
  foreach line [split [string trim [read [open $pin_places]]] \n] {
    if {[regexp {^# DEF units: (\d+) per um} $line -> list_units] && $list_units != $units} {
      stage_failed "$pin_places is in $list_units units a micron, the block in $units"
    }
    if {[string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line \t] name direction net use status x y orientation shapes
    if {$use ne "SIGNAL"} {
      continue
    }
    if {[llength [split $shapes ";"]] != 1 || $orientation ne "N"} {
      stage_failed "pin $name in $pin_places is not one shape in orientation N"
    }
    lassign $shapes layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -placed_status \
      -location [list [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}]] \
      -pin_size [list [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
    incr placed
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$placed != $ports} {
    stage_failed "$pin_places places $placed signal pins, the block has $ports"
  }
  puts "pins: $placed from $pin_places"
} else {
  foreach region $pin_regions {
    lassign $region edge low high
    set ports {}
    foreach pattern [lrange $region 3 end] {
      lappend ports {*}[get_ports $pattern]
    }
    set_io_pin_constraint -pin_names $ports -region $edge:$low-$high
  }
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 2 -min_distance_in_tracks
}

# Taps
# tapcell also cuts the rows under each macro and its halo.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

check_macros
save_stage floorplan
