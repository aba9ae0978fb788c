# Checks of the hand-off views against the RTL top and each other

source [file join [file dirname [info script]] settings.tcl]

set views_dir build/views
if {[info exists ::env(VIEWS_BUILD_DIR)]} {
  set views_dir $::env(VIEWS_BUILD_DIR)
}
set corners {ss tt ff}
set problems {}

# Ports of the RTL top, one entry a bit
set rtl_top rtl/$design.sv
if {[info exists ::env(VIEWS_RTL_TOP)] && $::env(VIEWS_RTL_TOP) ne ""} {
  set rtl_top $::env(VIEWS_RTL_TOP)
}
set source [read [open $rtl_top]]
set start [string first "module $design" $source]
set header [string range $source $start [string first ");" $source $start]]
set rtl_ports {}
foreach line [split $header \n] {
  if {![regexp {^\s*(input|output|inout)\s+logic\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)} $line -> direction msb lsb name]} {
    continue
  }
  if {$msb eq ""} {
    dict set rtl_ports $name $direction
  } else {
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      dict set rtl_ports $name\[$bit\] $direction
    }
  }
}
if {[dict size $rtl_ports] == 0} {
  lappend problems "no ports found in $rtl_top"
}
puts "RTL top: [dict size $rtl_ports] port bits"

# Abstract
read_lef $tech_lef
read_lef $views_dir/$design.lef
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster $design]
set lef_pins {}
foreach mterm [$master getMTerms] {
  dict set lef_pins [$mterm getName] $mterm
}
dict for {name direction} $rtl_ports {
  if {![dict exists $lef_pins $name]} {
    lappend problems "LEF: no pin $name"
  } elseif {[string tolower [[dict get $lef_pins $name] getIoType]] ne $direction} {
    lappend problems "LEF: $name is not an $direction"
  }
}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $lef_pins $name]} {
    lappend problems "LEF: no supply pin $name"
    continue
  }
  set mterm [dict get $lef_pins $name]
  if {[$mterm getSigType] ne $type} {
    lappend problems "LEF: $name is [$mterm getSigType], not $type"
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne $power_pin_layers} {
    lappend problems "LEF: $name has shapes on [lsort -unique $layers], not $power_pin_layers"
  }
}
set extra {}
foreach name [dict keys $lef_pins] {
  if {![dict exists $rtl_ports $name] && $name ni $supply_nets} {
    lappend extra $name
  }
}
if {[llength $extra]} {
  lappend problems "LEF: pins that the RTL lacks: [lrange $extra 0 9]"
}

# Every routing layer up to the power pins' must be blocked.
set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
set top_level [[$tech findLayer [lindex $power_pin_layers end]] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level && ![dict exists $blocked [$layer getName]]} {
    lappend problems "LEF: no obstruction on [$layer getName]"
  }
}
puts "LEF: [llength [$master getMTerms]] pins, obstructions on [lsort [dict keys $blocked]]"

# Netlist, parasitics and constraints together, at the slow corner
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/$design.spef

# Drivers of nets without a load (unused carry outputs, say) have no wire,
# so the SPEF rightly leaves them out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {[llength $unannotated] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  lappend problems "SPEF: [llength $unannotated] loaded drivers without parasitics: [lrange $unannotated 0 9]"
}
if {[catch {read_sdc $views_dir/$design.sdc} message]} {
  lappend problems "SDC: $message"
}
if {[llength [all_clocks]] != 1} {
  lappend problems "SDC: [llength [all_clocks]] clocks, not 1"
}
puts "netlist, SPEF and SDC: [llength [get_cells *]] instances, $unloaded unloaded drivers without parasitics"

# Timing models
# Each must give every port but the clock an arc from the clock, and carry
# its own corner's voltage and temperature.
set tree_paths {}
foreach corner $corners {
  set file $views_dir/${design}_$corner.lib
  if {[catch {read_liberty $file} message]} {
    lappend problems "$file: $message"
    continue
  }
  set cell [[sta::find_liberty ${design}_$corner] find_liberty_cell $design]
  if {$cell eq "NULL"} {
    lappend problems "$file: no cell $design"
    continue
  }

  set lib_ports {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port has_members]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set lib_ports [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      dict set lib_ports [$port name] [sta::liberty_port_direction $port]
    }
  }
  $ports finish

  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set from] ne "NULL" && [[$arc_set from] name] eq $clock_port} {
      dict lappend arcs [[$arc_set to] name] [$arc_set role]
    }
  }
  set missing {}
  dict for {name direction} $rtl_ports {
    if {![dict exists $lib_ports $name] || [dict get $lib_ports $name] ne $direction} {
      lappend problems "$corner model: no $direction $name"
      continue
    }
    if {$name eq $clock_port} {
      continue
    }
    set wanted [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
    foreach role $wanted {
      if {![dict exists $arcs $name] || $role ni [dict get $arcs $name]} {
        lappend missing "$name ($role)"
      }
    }
  }
  if {[llength $missing]} {
    lappend problems "$corner model: [llength $missing] arcs missing: [lrange $missing 0 9]"
  }
  foreach name $supply_nets {
    if {![dict exists $lib_ports $name]} {
      lappend problems "$corner model: no supply pin $name"
    }
  }

  set text [read [open $file]]
  set kit_lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]VT_[string toupper $corner]_nldm_*.lib]
  set kit_text [read [open $kit_lib]]
  foreach key {nom_voltage nom_temperature} {
    regexp "$key : (\[-0-9.\]+)" $text -> value
    regexp "$key : (\[-0-9.\]+)" $kit_text -> kit_value
    if {$value != $kit_value} {
      lappend problems "$corner model: $key $value, the kit's $corner corner has $kit_value"
    }
    dict set conditions $corner $key $value
  }
  regexp {max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> latency
  dict set tree_paths $corner $latency
  puts [format "%s model: %d pins, %d arcs from %s, %s V, %s C, clock tree %s ps at the fastest slew" $corner \
    [dict size $lib_ports] [llength [$cell timing_arc_sets]] $clock_port \
    [dict get $conditions $corner nom_voltage] [dict get $conditions $corner nom_temperature] $latency]
}

# A model written with a second corner loaded gets the slow clock tree.
if {[dict size $tree_paths] == [llength $corners] &&
    !([dict get $tree_paths ss] > [dict get $tree_paths tt] && [dict get $tree_paths tt] > [dict get $tree_paths ff])} {
  lappend problems "clock tree paths do not fall from ss to ff: $tree_paths"
}

foreach problem $problems {
  puts "views: $problem"
}
if {[llength $problems]} {
  puts "views: FAIL, [llength $problems] problems"
  exit 1
}
puts "views: PASS"
