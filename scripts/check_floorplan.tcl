# Floorplan and scan targets of a placed layout (openroad; CHECK_DEF, CHECK_CHAINS)

source [file join [file dirname [info script]] .. flow settings.tcl]

set passed 0
set failed 0

proc judge {name problems {figure ""}} {
  global passed failed
  if {[llength $problems]} {
    incr failed
    puts "FAIL $name: [llength $problems] problems $figure"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
  } else {
    incr passed
    puts "PASS $name $figure"
  }
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc is_physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}
}

proc find_macro {group index} {
  set pattern "(^|\[./\])${group}\\\[${index}\\\]\[./\]u_ram\[./\]u_macro$"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [plain_name $inst]]} {
      return $inst
    }
  }
  return ""
}

proc layer_level {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Loads of a net seen through buffers and inverters, as {iterm inverted}
proc loads_through_repeaters {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set flip [string match *INV* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_through_repeaters [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}

proc ports_through_repeaters {net} {
  set found [lmap bterm [$net getBTerms] {plain_name $bterm}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[ports_through_repeaters [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc run_checks {} {
  global tech_lef cell_lefs macro_lefs walls channel_width_min macro_halo_x macro_halo_y
  global pin_sides max_signal_layer power_pin_layers strap_layers signal_layers clock_layers
  global scan_chains scan_chain_limit scan_in_port scan_out_port scan_enable_port
  global core_width core_height supply_nets

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set insts [$block getInsts]
  set pitch_tolerance 0.048
  set pad_limit [expr {2 * [$block getDbUnitsPerMicron]}]

  # Outline
  set problems {}
  if {abs([um [$core dx]] - $core_width) > 0.001 || abs([um [$core dy]] - $core_height) > 0.001} {
    lappend problems "core is [um [$core dx]] x [um [$core dy]] um, settings give $core_width x $core_height"
  }
  judge outline $problems "([um [$core dx]] x [um [$core dy]] um)"

  # Utilization is judged by the utilization check alone, on the logic
  # without the spare cells and against the 56% that sized the outline. This
  # check once counted every cell against the flow's early 62%.

  # Macro walls
  set wall_problems {}
  set channel_problems {}
  set facing_problems {}
  set channels {}
  foreach {wall pairs} $walls {
    set previous_east ""
    foreach pair $pairs {
      lassign $pair west_group west_index east_group east_index
      set west [find_macro $west_group $west_index]
      set east [find_macro $east_group $east_index]
      if {$west eq "" || $east eq ""} {
        lappend wall_problems "$wall pair $pair: macro missing"
        continue
      }
      foreach macro [list $west $east] {
        set box [$macro getBBox]
        if {$wall eq "south" && abs([um [expr {[$box yMin] - [$core yMin]}]]) > $pitch_tolerance} {
          lappend wall_problems "[plain_name $macro] is not flush with the south core edge"
        }
        if {$wall eq "north" && abs([um [expr {[$core yMax] - [$box yMax]}]]) > $pitch_tolerance} {
          lappend wall_problems "[plain_name $macro] is not flush with the north core edge"
        }
      }
      if {$previous_east eq ""} {
        if {[[$west getBBox] xMin] != [$core xMin]} {
          lappend wall_problems "[plain_name $west] is not flush with the west core edge"
        }
      } elseif {[[$west getBBox] xMin] != [[$previous_east getBBox] xMax]} {
        lappend wall_problems "[plain_name $west] does not meet [plain_name $previous_east] back to back"
      }
      set previous_east $east
      set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      if {$width < $channel_width_min} {
        lappend channel_problems "channel between [plain_name $west] and [plain_name $east] is $width um"
      }
      set low [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
      set high [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
      lappend channels [list [[$west getBBox] xMax] $low [[$east getBBox] xMin] $high $west $east]

      # The pin edges face the channel, and the clock pin sits at the band's side.
      foreach macro [list $west $east] side {east west} {
        set clock [$macro findITerm clk]
        if {$clock eq "NULL"} {
          set clock [$macro findITerm rclk]
        }
        set clock [$clock getBBox]
        set box [$macro getBBox]
        set x [expr {([$clock xMin] + [$clock xMax]) / 2}]
        set y [expr {([$clock yMin] + [$clock yMax]) / 2}]
        set edge [expr {$side eq "east" ? [$box xMax] : [$box xMin]}]
        if {abs($x - $edge) > [$box getDX] / 10} {
          lappend facing_problems "[plain_name $macro] ([$macro getOrient]) has its pins away from the channel"
        }
        set band [expr {$wall eq "south" ? [$box yMax] : [$box yMin]}]
        if {abs($y - $band) > [$box getDY] / 4} {
          lappend facing_problems "[plain_name $macro] ([$macro getOrient]) has its clock pin away from the band"
        }
      }
    }
  }
  judge macro_walls $wall_problems
  judge channel_widths $channel_problems
  judge macro_orientation $facing_problems

  # Keep-outs and channel contents
  set halo_problems {}
  set content_problems {}
  set macros [lmap inst $insts {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set halo_x [expr {round($macro_halo_x * [$block getDbUnitsPerMicron]) - 1}]
  set halo_y [expr {round($macro_halo_y * [$block getDbUnitsPerMicron]) - 1}]
  set keeps {}
  foreach macro $macros {
    set keep [$macro getBBox]
    lappend keeps [list [expr {[$keep xMin] - $halo_x}] [expr {[$keep yMin] - $halo_y}] \
      [expr {[$keep xMax] + $halo_x}] [expr {[$keep yMax] + $halo_y}] [plain_name $macro]]
  }
  set channel_cells 0
  foreach inst $insts {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    foreach keep $keeps {
      lassign $keep left bottom right top name
      if {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top} {
        lappend halo_problems "[plain_name $inst] lies within the halo of $name"
      }
    }
    if {[is_physical $inst]} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
      lassign $channel x1 y1 x2 y2 west east
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        incr channel_cells
        set group [$inst getGroup]
        if {$group eq "NULL" || [$group getRegion] eq "NULL" || [[$group getRegion] getName] ne [$group getName]} {
          lappend content_problems "[plain_name $inst] sits in the channel of [plain_name $west] outside its fence"
        }
      }
    }
  }
  set fills {}
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2 west east
    set area 0
    foreach region [$block getRegions] {
      foreach group [$region getGroups] {
        set box [lindex [$region getBoundaries] 0]
        if {[$box xMin] == $x1 && [$box yMin] == $y1} {
          foreach inst [$group getInsts] {
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
          }
        }
      }
    }
    lappend fills [expr {round(100 * $area / ([um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]))}]
  }
  judge keep_outs $halo_problems
  judge channel_contents $content_problems "($channel_cells cells in channels, filled [tcl::mathfunc::min {*}$fills] to [tcl::mathfunc::max {*}$fills]%)"

  # Every row in a channel must hold a tap.
  set tap_problems {}
  set tapped {}
  foreach inst $insts {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      dict set tapped [[$inst getBBox] yMin],[expr {[[$inst getBBox] xMin] / 1000}] 1
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach channel $channels {
      lassign $channel x1 y1 x2 y2 west east
      if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
        set found 0
        for {set x [expr {[$box xMin] / 1000}]} {$x <= [$box xMax] / 1000} {incr x} {
          if {[dict exists $tapped [$box yMin],$x]} {
            set found 1
          }
        }
        if {!$found} {
          lappend tap_problems "row [$row getName] in the channel of [plain_name $west] has no tap"
        }
      }
    }
  }
  judge channel_taps $tap_problems

  # Pin sides and layers
  set side_problems {}
  set layer_problems {}
  set top_level [layer_level $max_signal_layer]
  foreach bterm [$block getBTerms] {
    set name [plain_name $bterm]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach pin $pins {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ni $power_pin_layers} {
            lappend layer_problems "supply pin $name on [[$box getTechLayer] getName]"
          }
        }
      }
      continue
    }
    set wanted ""
    foreach {side patterns} $pin_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $side
        }
      }
    }
    if {$wanted eq ""} {
      lappend side_problems "$name has no side in the settings"
      continue
    }
    if {![llength $pins]} {
      lappend side_problems "$name is not placed"
    }
    foreach pin $pins {
      set box [$pin getBBox]
      set edge [expr {$wanted eq "west" ? [$die xMin] : [$die xMax]}]
      if {[$box xMin] != $edge && [$box xMax] != $edge} {
        lappend side_problems "$name is not on the $wanted edge"
      }
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
          lappend layer_problems "$name on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  judge pin_sides $side_problems

  # Routing layers
  foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    if {[layer_level $high] > $top_level} {
      lappend layer_problems "the flow routes up to $high"
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      # Other layers hold only the pads of via stacks.
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] ni $strap_layers &&
              max([$box getDX], [$box getDY]) > $pad_limit} {
            lappend layer_problems "[$net getName] has a strap on [[$box getTechLayer] getName]"
          }
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      # Paths and patches name their layer; vias are judged by the wires they join.
      set decoder [odb::dbWireDecoder]
      $decoder begin [$net getWire]
      while {[set opcode [$decoder next]] != 12} {
        if {$opcode in {0 1 2 3 8} && [[$decoder getLayer] getRoutingLevel] > $top_level} {
          lappend layer_problems "[plain_name $net] is routed on [[$decoder getLayer] getName]"
          break
        }
      }
    }
  }
  foreach supply $supply_nets {
    set net [$block findNet $supply]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
      lappend layer_problems "$supply has no pin"
    }
  }
  judge routing_layers $layer_problems

  # Scan flops and enable
  set flop_problems {}
  set enable_problems {}
  set scan_flops {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      lappend flop_problems "[plain_name $inst] is a $master"
    }
    if {[string match SDFH* $master]} {
      lappend scan_flops $inst
    }
  }
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set enabled {}
  foreach load [loads_through_repeaters $enable_net] {
    lassign $load iterm inverted
    dict set enabled [$iterm getInst],[[$iterm getMTerm] getName] $inverted
  }
  foreach flop $scan_flops {
    if {![dict exists $enabled $flop,SE]} {
      lappend enable_problems "[plain_name $flop]/SE is not on $scan_enable_port"
    } elseif {[dict get $enabled $flop,SE]} {
      lappend enable_problems "[plain_name $flop]/SE gets $scan_enable_port inverted"
    }
  }
  judge scan_flops $flop_problems "([llength $scan_flops] scan flops)"
  judge scan_enable $enable_problems

  # Chains
  set chain_problems {}
  set on_chain {}
  set lengths {}
  set orders {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    set bterm [$block findBTerm $scan_in_port\[$index\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend chain_problems "no $scan_in_port\[$index\]"
      continue
    }
    set net [$bterm getNet]
    set order {}
    while {1} {
      set next {}
      foreach load [loads_through_repeaters $net] {
        lassign $load iterm inverted
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next [$iterm getInst]
          if {$inverted} {
            lappend chain_problems "[plain_name [$iterm getInst]]/SI takes its chain inverted"
          }
        }
      }
      if {[llength $next] == 0} {
        if {"$scan_out_port\[$index\]" ni [ports_through_repeaters $net]} {
          lappend chain_problems "chain $index breaks after [llength $order] flops"
        }
        break
      }
      if {[llength $next] > 1} {
        lappend chain_problems "chain $index forks after [llength $order] flops"
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $on_chain $flop]} {
        lappend chain_problems "[plain_name $flop] is on chain $index and chain [dict get $on_chain $flop]"
        break
      }
      dict set on_chain $flop $index
      lappend order [plain_name $flop]
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend chain_problems "chain $index ends at [plain_name $flop] with no QN net"
        break
      }
    }
    if {[llength $order] > $scan_chain_limit} {
      lappend chain_problems "chain $index holds [llength $order] flops"
    }
    lappend lengths [llength $order]
    dict set orders $index $order
  }
  foreach flop $scan_flops {
    if {![dict exists $on_chain $flop]} {
      lappend chain_problems "[plain_name $flop] is on no chain"
    }
  }
  judge chains $chain_problems "([llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], limit $scan_chain_limit)"

  # The chain map must list the chains as they are wired.
  if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
    set map_problems {}
    set listed {}
    set file [open $::env(CHECK_CHAINS)]
    while {[gets $file line] >= 0} {
      if {[lindex $line 0] eq "flop"} {
        dict lappend listed [lindex $line 1] [lindex $line 3]
      }
    }
    close $file
    for {set index 0} {$index < $scan_chains} {incr index} {
      if {![dict exists $orders $index] || ![dict exists $listed $index] ||
          [dict get $orders $index] ne [dict get $listed $index]} {
        lappend map_problems "chain $index differs from the map"
      }
    }
    judge chain_map $map_problems
  }
}

if {[catch run_checks message]} {
  puts "FAIL run: $message"
  incr failed
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
