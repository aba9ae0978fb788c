# Procedures shared by the stages of the layout flow

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads

proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs slow_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  global build_dir
  read_libraries
  read_db $build_dir/$stage.odb
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

proc stage_failed {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A constraint whose object query finds nothing is an error, unless it asks
# for -quiet. The queries are wrapped only while the SDC is read.
proc read_mode_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  set ::unmatched_queries {}
  foreach query $queries {
    rename ::$query ::unwrapped_$query
    proc ::$query {args} [format {
      set found [uplevel 1 [list ::unwrapped_%1$s {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "%1$s $args"
      }
      return $found
    } $query]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unwrapped_$query ::$query
  }
  if {$failed} {
    stage_failed "reading $sdc: $message"
  }
  if {[llength $::unmatched_queries]} {
    foreach query $::unmatched_queries {
      puts "unmatched: $query"
    }
    stage_failed "[llength $::unmatched_queries] constraint queries in $sdc match nothing"
  }
}

proc check_constrained {} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  if {[regexp {There (are|is) (\d+) unconstrained endpoint} $text -> verb count]} {
    puts $text
    stage_failed "$count unconstrained endpoints"
  }
}

# Every instance's supply pins must sit on VDD or VSS.
proc check_supply_pins {} {
  global supply_nets
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted || ![$net isSpecial]} {
        lappend open "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    puts "unconnected supply pins: [lrange $open 0 19]"
    stage_failed "[llength $open] supply pins are not on $supply_nets"
  }
}

proc find_macro {group index} {
  set pattern "(^|\[./\])${group}\\\[${index}\\\]\[./\]u_ram\[./\]u_macro$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stage_failed "expected one macro for $group\[$index\], found [llength $found]"
  }
  return [lindex $found 0]
}

# Collar and output buffer cells of a macro: registers of its bank under the
# names in channel_members, and cells on its signal pins' nets, apart from
# the clock and nets of many pins.
proc channel_cells {macro} {
  global channel_members channel_net_limit
  set block [ord::get_db_block]
  set bank [string range [plain_name $macro] 0 end-[string length u_ram.u_macro]]
  set found {}
  foreach inst [$block getInsts] {
    foreach member $channel_members {
      if {[string first $bank$member. [plain_name $inst]] == 0 && ![[$inst getMaster] isBlock]} {
        dict set found $inst 1
      }
    }
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $channel_net_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![[$inst getMaster] isBlock]} {
        dict set found $inst 1
      }
    }
  }
  dict keys $found
}

# Width of a pair's channel, by the group of its west macro
proc channel_width_of {group} {
  global channel_width channel_widths
  if {[dict exists $channel_widths $group]} {
    return [dict get $channel_widths $group]
  }
  return $channel_width
}

# Place of every macro from the wall settings: {instance x y orientation},
# in um from the die origin.
proc macro_plan {} {
  global walls wall_orientations channel_width
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set plan {}
  foreach {wall pairs} $walls {
    set x [expr {double([$core xMin]) / $units}]
    foreach pair $pairs {
      lassign $pair west_group west_index east_group east_index
      foreach side {west east} group [list $west_group $east_group] index [list $west_index $east_index] {
        set inst [find_macro $group $index]
        set width [expr {double([[$inst getMaster] getWidth]) / $units}]
        set height [expr {double([[$inst getMaster] getHeight]) / $units}]
        if {$wall eq "south"} {
          set y [expr {double([$core yMin]) / $units}]
        } else {
          set y [expr {double([$core yMax]) / $units - $height}]
        }
        lappend plan [list $inst $x $y [dict get $wall_orientations $wall $side]]
        set x [expr {$x + $width}]
        if {$side eq "west"} {
          set x [expr {$x + [channel_width_of $west_group]}]
        }
      }
    }
  }
  return $plan
}

# Macros must lie where the plan puts them (within one M4 pitch, which the
# snap of pins to tracks may take), inside the core, on the manufacturing
# grid, fixed and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set planned {}
  foreach entry [macro_plan] {
    lassign $entry inst x y orientation
    lappend planned $inst
    set name [plain_name $inst]
    lassign [$inst getLocation] actual_x actual_y
    if {abs($actual_x - $x * $units) > 0.048 * $units || abs($actual_y - $y * $units) > 0.048 * $units} {
      lappend problems "$name is at [expr {double($actual_x) / $units}] [expr {double($actual_y) / $units}], not $x $y"
    }
    if {[$inst getOrient] ne $orientation} {
      lappend problems "$name is [$inst getOrient], not $orientation"
    }
  }
  foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {$inst ni $planned} {
      lappend problems "$name is in no wall"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed"
    }
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[plain_name $first] >= [plain_name $second]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) &&
          min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
        lappend problems "[plain_name $first] overlaps [plain_name $second]"
      }
    }
  }
  if {[llength $problems]} {
    foreach problem $problems {
      puts "macro: $problem"
    }
    stage_failed "[llength $problems] macro placement problems"
  }
}

proc set_layout_rules {} {
  global rc_script signal_layers clock_layers dont_use_cells
  source $rc_script
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
}

# Slow and fast corners, for the stages from the clock tree on
proc load_stage_corners {stage} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs build_dir
  define_corners slow fast
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $build_dir/$stage.odb
}

# Early and late arrival (ps) of the rising clock edge at a pin in one corner
proc clock_arrival {pin corner} {
  global clock_port
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock_port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    stage_failed "no rising clock arrival at [get_full_name $pin] in corner $corner"
  }
  list $early $late
}

# Clock pins of the macros, as {instance pin}
proc macro_clock_pins {} {
  global macro_clock_pin_names
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_clock_pin_names $master]} {
      foreach name [dict get $macro_clock_pin_names $master] {
        lappend found [$inst findITerm $name]
      }
    }
  }
  return $found
}

# The clock gate that drives a macro clock pin. Every macro pin has one.
proc macro_clock_gate {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [$driver getInst]
    }
  }
  stage_failed "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] is not driven by a clock gate"
}

# Macro clock pins that a tap net reaches, straight or through their gates
proc tap_macro_pins {tap_net} {
  set found {}
  foreach iterm [$tap_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend found $iterm
    } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$gated getInst] getMaster] isBlock]} {
          lappend found $gated
        }
      }
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_pin {iterm} {
  get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc mid_arrival {pin corner} {
  lassign [clock_arrival $pin $corner] early late
  expr {($early + $late) / 2.0}
}

# Registers whose outputs reach the macros' inputs through at most a few
# gates: the collars, the bank queues and the BIST bus. Wide nets (ties,
# scan_en) are not followed.
proc launching_registers {macros} {
  set found {}
  set seen {}
  set front {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
  }
  for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $seen $net] || [llength [$net getITerms]] > 64} {
        continue
      }
      dict set seen $net 1
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set found $inst 1
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set front $next
  }
  dict keys $found
}

# Latest mid arrival at the clock pins of a tap's macros, earliest at the
# registers that drive them, and the offset between the two (ps)
proc tap_offset {tap_net corner} {
  set macros {}
  set macro_latency ""
  foreach iterm [tap_macro_pins $tap_net] {
    lappend macros [$iterm getInst]
    set latency [mid_arrival [iterm_pin $iterm] $corner]
    if {$macro_latency eq "" || $latency > $macro_latency} {
      set macro_latency $latency
    }
  }
  set launch_latency ""
  foreach register [launching_registers [lsort -unique $macros]] {
    set latency [mid_arrival [get_pins [plain_name $register]/CLK] $corner]
    if {$launch_latency eq "" || $latency < $launch_latency} {
      set launch_latency $latency
    }
  }
  list $macro_latency $launch_latency [expr {$launch_latency - $macro_latency}]
}

# Worst and total slack of both corners, one line each
proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# Hold repair may use the delay cells, which stay barred for every other step.
# A stage may name a hook with the router's own options for it (hold_hook).
proc repair_hold {} {
  global hold_cells hold_margin
  set hold_options [list -hold -hold_margin $hold_margin]
  if {[info exists ::hold_hook]} {
    source $::hold_hook
  }
  unset_dont_use $hold_cells
  repair_timing {*}$hold_options
  set_dont_use $hold_cells
}

# Chain and collar map, from chains given as {index flops}
# Each flop inverts what it shifts on, because SDFH has only QN. The polarity
# column gives the bit that reaches a flop against the bit at scan_in, and a
# chain inverts overall when its length is odd.
proc write_chain_map {chains origin} {
  global chain_map design scan_in_port scan_out_port scan_chain_limit collar_fail_bits
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set map [open $chain_map w]
  puts $map "# Scan chains and BIST collars of $design"
  puts $map "# Written by $origin; do not edit."
  puts $map "# chain INDEX IN_PORT OUT_PORT LENGTH INVERTED"
  puts $map "# flop INDEX POSITION INSTANCE X_UM Y_UM POLARITY"
  puts $map "# collar BIST_FAIL_BIT MACRO X_UM Y_UM ORIENTATION FAIL_FLAG CHAIN POSITION"
  set position_of {}
  foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry index members
    set length [llength $members]
    if {$length > $scan_chain_limit} {
      stage_failed "chain $index holds $length flops"
    }
    puts $map "chain $index $scan_in_port\[$index\] $scan_out_port\[$index\] $length [expr {$length % 2}]"
    set position 0
    foreach flop $members {
      lassign [center $flop] x y
      set name [plain_name $flop]
      puts $map [format "flop %d %d %s %.3f %.3f %d" $index $position $name \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {$position % 2}]]
      dict set position_of $name [list $index $position]
      incr position
    }
  }
  foreach {group first_bit} $collar_fail_bits {
    for {set index 0} {1} {incr index} {
      set pattern "(^|\[./\])${group}\\\[${index}\\\]\[./\]u_ram\[./\]u_macro$"
      set macro ""
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [plain_name $inst]]} {
          set macro $inst
        }
      }
      if {$macro eq ""} {
        break
      }
      set prefix [string range [plain_name $macro] 0 end-[string length u_macro]]
      set flag ""
      dict for {name place} $position_of {
        if {[string first ${prefix}bist_fail $name] == 0} {
          set flag $name
        }
      }
      if {$flag eq ""} {
        stage_failed "no fail flag flop under $prefix"
      }
      lassign [center $macro] x y
      puts $map [format "collar %d %s %.3f %.3f %s %s %d %d" [expr {$first_bit + $index}] [plain_name $macro] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [$macro getOrient] $flag {*}[dict get $position_of $flag]]
    }
  }
  close $map
}
