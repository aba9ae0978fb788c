# Clock tree, scan chains by leaf, early macro taps, and repair at both corners

source [file join [file dirname [info script]] common.tcl]

load_stage_corners place_detail
read_mode_constraints $layout_sdc
set_layout_rules
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# Macro clock gates off the tree
# Each macro clock pin has a gate of its own in the channel. The gates' clock
# inputs leave the tree here and hang on the channel taps below.
set gate_pins {}
foreach iterm [macro_clock_pins] {
  set gate [macro_clock_gate $iterm]
  set clock_input [$gate findITerm CLK]
  $clock_input disconnect
  dict set gate_pins $clock_input [$iterm getInst]
}
puts "macro clock gates taken off the tree: [dict size $gate_pins]"

# Register tree
# Unbounded, the tree builder spends skew on timing, which the port budgets
# at the mean arrival can't take. The bound and the slew aim are options of
# the router's own, so its hook adds them.
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer]
if {[info exists ::env(PNR_CTS_HOOK)]} {
  source $::env(PNR_CTS_HOOK)
}
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]

# Scan chains by clock leaf
# Stitching by place alone left most links between flops on different leaves,
# where the derates on the unshared part of the tree eat the hold slack. Each
# chain keeps its flops and ports but takes them leaf by leaf, with the leaves
# of one buffer in a row, so that a link between leaves splits low in the tree.
proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# SI pins on a net, seen through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[is_repeater $inst]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[plain_name $bterm] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst] && [reaches_port [[$inst findITerm Y] getNet] $port]} {
      return 1
    }
  }
  return 0
}

# Tree nets from the clock port down to a flop, through clock gates
proc clock_path {flop} {
  set nets {}
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set nets [linsert $nets 0 $net]
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $nets
}

# Scan link reach
# Into a light load, a scan flop's QN switches so fast at FF that a link to
# an abutting flop misses the hold margin by a few ps, and hold repair then
# spends a delay cell of 0.06 um2 on it. A few um of wire on QN give the same
# delay, so a flop that drives little else reaches further for the next
# flop. The reach is in DEF units, like the centres.
proc link_reach {flop} {
  global scan_link_load scan_pin_load scan_wire_load block
  set loads 0
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      incr loads
    }
  }
  set wire [expr {($scan_link_load - $scan_pin_load * ($loads + 1)) / $scan_wire_load}]
  expr {max(0.0, $wire) * [$block getDbUnitsPerMicron]}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set reordered {}
set links_stitched 0
set links_now 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set members {}
  set net [[$block findBTerm $scan_in_port\[$index\]] getNet]
  while {[llength [set loads [scan_loads $net]]] == 1} {
    if {[llength $members] == 0} {
      set head_net [[lindex $loads 0] getNet]
    }
    set flop [[lindex $loads 0] getInst]
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $loads] > 1 || [llength $members] == 0} {
    stage_failed "chain $index can not be traced from $scan_in_port\[$index\]"
  }

  # The last QN also drives the scan_out port, through the buffer that took
  # the place of its tie.
  set out_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst] &&
        [reaches_port [[$inst findITerm Y] getNet] $scan_out_port\[$index\]]} {
      lappend out_pins $iterm
    }
  }
  if {[llength $out_pins] == 0} {
    stage_failed "chain $index reaches $scan_out_port\[$index\] through no buffer"
  }

  # Leaves whose flops lie mostly in the south half of the stripe are taken
  # going east, the others coming back west. In each half, the subtrees of
  # every tree net follow each other in the order of their mean x.
  set heights [lsort -integer [lmap flop $members {lindex [center $flop] 1}]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]
  set leaf_heights {}
  foreach flop $members {
    dict lappend leaf_heights [[$flop findITerm CLK] getNet] [lindex [center $flop] 1]
  }
  set order {}
  foreach half {outward homeward} {
    set flops {}
    foreach flop $members {
      set south [expr {[mean [dict get $leaf_heights [[$flop findITerm CLK] getNet]]] < $middle}]
      if {$south == ($half eq "outward")} {
        lappend flops $flop
      }
    }
    set spans {}
    foreach flop $flops {
      foreach net [clock_path $flop] {
        dict lappend spans $net [lindex [center $flop] 0]
      }
    }
    set leaves {}
    foreach flop $flops {
      set key {}
      foreach net [clock_path $flop] {
        set x [expr {round([mean [dict get $spans $net]])}]
        if {$half eq "homeward"} {
          set x [expr {99999999 - $x}]
        }
        append key [format %08d/%08d/ $x [$net getId]]
      }
      dict lappend leaves $key $flop
    }

    # Within a leaf, the chain goes on to the nearest flop left that lies at
    # least the launching flop's link reach away, or else to the farthest.
    foreach key [lsort [dict keys $leaves]] {
      set left [dict get $leaves $key]
      if {[llength $order]} {
        lassign [center [lindex $order end]] x y
        set reach [link_reach [lindex $order end]]
      } else {
        lassign [center [lindex [[$block findBTerm $scan_in_port\[$index\]] getBPins] 0]] x y
        set reach 0
      }
      while {[llength $left]} {
        set nearest ""
        set nearest_distance 0
        set farthest 0
        set farthest_distance -1
        for {set position 0} {$position < [llength $left]} {incr position} {
          lassign [center [lindex $left $position]] flop_x flop_y
          set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
          if {$distance >= $reach && ($nearest eq "" || $distance < $nearest_distance)} {
            set nearest $position
            set nearest_distance $distance
          }
          if {$distance > $farthest_distance} {
            set farthest $position
            set farthest_distance $distance
          }
        }
        if {$nearest eq ""} {
          set nearest $farthest
        }
        set flop [lindex $left $nearest]
        set left [lreplace $left $nearest $nearest]
        lappend order $flop
        lassign [center $flop] x y
        set reach [link_reach $flop]
      }
    }
  }

  # Restitch
  set old_nets [lmap flop $members {[$flop findITerm SI] getNet}]
  set previous $head_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  foreach iterm $out_pins {
    $iterm disconnect
    $iterm connect $previous
  }

  # Buffers that fed only an old link now drive nothing.
  foreach net $old_nets {
    while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set driver [driver_of $net]
      if {$driver eq "" || ![is_repeater [$driver getInst]]} {
        break
      }
      set upstream [[[$driver getInst] findITerm A] getNet]
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      set net $upstream
    }
  }

  foreach chain [list $members $order] count {links_stitched links_now} {
    for {set position 1} {$position < [llength $chain]} {incr position} {
      if {[[[lindex $chain $position] findITerm CLK] getNet] ne [[[lindex $chain $position-1] findITerm CLK] getNet]} {
        incr $count
      }
    }
  }
  lappend reordered [list $index $order]
}
puts "scan links between clock leaves: $links_stitched as stitched, $links_now now"
estimate_parasitics -placement

# Tree nets above a register, from its leaf net up to the clock port's net.
# Those below a clock gate are dropped, as the gate may stop them.
proc tree_nets_above {register} {
  set nets {}
  set net [[$register findITerm CLK] getNet]
  while {1} {
    lappend nets $net
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set nets {}
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $nets
}

# Macro taps
# Each channel's macro clock gates hang on a buffer of their own. Its input
# climbs the tree from the launching register nearest the gates until the
# macros lead every launching register by the offset at FF. The tap stands
# beside the driver of the tree net that feeds it, so that the tree net gains
# a short stub and one pin. The tap's own net carries the wire to the
# channel, and the tree stays balanced however high the tap climbs.
proc move_tap {tap net} {
  set input [$tap findITerm A]
  $input disconnect
  $input connect $net
  set driver [[driver_of $net] getInst]
  set box [$driver getBBox]
  $tap setLocation [$box xMax] [$box yMin]
}

set tap_master [[ord::get_db] findMaster $macro_tap_buffer]
set tap_nets {}
foreach {wall pairs} $walls {
  foreach pair $pairs {
    lassign $pair west_group west_index east_group east_index
    set macros [list [find_macro $west_group $west_index] [find_macro $east_group $east_index]]
    set name channel_${west_group}_${west_index}_${east_index}

    set pins {}
    set x 0
    set y 0
    dict for {iterm macro} $gate_pins {
      if {$macro in $macros} {
        lappend pins $iterm
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    set tap [odb::dbInst_create $block $tap_master ${name}_clock_tap]
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    [$tap findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    lappend tap_nets $net

    set nearest ""
    set nearest_distance 0
    foreach register [launching_registers $macros] {
      set box [$register getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $register
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      stage_failed "no register drives the macros of $name"
    }

    foreach candidate [lrange [tree_nets_above $nearest] 1 end] {
      move_tap $tap $candidate
      estimate_parasitics -placement
      lassign [tap_offset $net fast] macro_latency launch_latency offset
      if {$offset >= $macro_tap_offset + $macro_tap_spare} {
        break
      }
    }
    puts [format "%s on %s: %.1f ps ahead at FF" $name [$candidate getName] $offset]
  }
}

# Late clock for the reorder buffer's row count
# The count takes the retire decision from result_ready at the east edge to
# the lane stage, 130 um west, on the block's longest path, while the paths
# that it launches have 500 ps to spare. Its flops get a clock buffer of
# their own behind their leaf, so that they capture later.
set late_pins {}
foreach inst [$block getInsts] {
  if {[string match $late_clock_registers [$inst getName]]} {
    dict lappend late_pins [[$inst findITerm CLK] getNet] [plain_name $inst]/CLK
  }
}
if {[dict size $late_pins] == 0} {
  stage_failed "no register matches $late_clock_registers"
}
dict for {leaf pins} $late_pins {
  insert_buffer -buffer_cell $late_clock_buffer -load_pins [get_pins $pins] -buffer_name late_clock -net_name late_clock
}
puts "late clock: [llength [concat {*}[dict values $late_pins]]] registers on [dict size $late_pins] leaves"

# Port budgets follow the tree
set ::clock_tree_built 1
read_mode_constraints $layout_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
if {[info exists ::env(PNR_REPAIR_HOOK)]} {
  source $::env(PNR_REPAIR_HOOK)
}
repair_timing -setup -setup_margin $setup_margin
repair_hold

# Legalization
global_connect
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Setup repair may move registers' clocks a little. A tap that it pulled
# under the offset climbs one more level, and hold is repaired again.
set climbed 0
foreach net $tap_nets {
  lassign [tap_offset $net fast] macro_latency launch_latency offset
  if {$offset >= $macro_tap_offset + $macro_tap_spare} {
    continue
  }
  set input [[[driver_of $net] getInst] findITerm A]
  set upper [driver_of [$input getNet]]
  if {$upper eq "" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
    continue
  }
  set candidate [[[$upper getInst] findITerm A] getNet]
  move_tap [$input getInst] $candidate
  puts [format "%s moved up to %s after repair (was %.1f ps ahead)" [$net getName] [$candidate getName] $offset]
  incr climbed
}
if {$climbed} {
  estimate_parasitics -placement
  repair_hold
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# Checks
foreach corner {slow fast} {
  puts [format "%s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_design_area

foreach net $tap_nets {
  lassign [tap_offset $net fast] macro_latency launch_latency offset
  if {$offset < $macro_tap_offset} {
    stage_failed "[$net getName] leads its registers by [format %.1f $offset] ps at FF, under $macro_tap_offset"
  }
}

# scan_en must reach the flops through its own buffers, not straight from
# the port.
set scan_enable_loads [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
if {$scan_enable_loads > $scan_enable_port_loads} {
  stage_failed "$scan_enable_port drives $scan_enable_loads pins from the port"
}

# The map follows the new order, so layouts from here on are checked against
# this one; the placed layout keeps the map of the stitch.
set chain_map $build_dir/scan_chains_final.map
write_chain_map $reordered "flow/cts.tcl from $build_dir/place_detail.odb, after the clock tree"
check_supply_pins
check_macros
save_stage cts
