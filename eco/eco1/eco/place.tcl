# ECO placement: only the new cells move, into free sites near their pins

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage cone
read_mode_constraints $layout_sdc
set_layout_rules

set block [ord::get_db_block]

# Fill
# Fillers and decaps go, and the route step fills the rows again.
remove_fillers

# Start cells locked
# The status of each is kept, so that it can be given back after legalizing.
set new_cells {}
set start_status {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new_cells $inst
  } else {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

# Seed places
# Each new cell goes to the mean of the centres of its nets, where a net's
# centre is that of its other pins, new cells at their current seeds. Nets
# count alike whatever their size, so a gate settles along its path and not
# among the many loads of a wide input. Repeated averaging spreads a chain
# of new gates evenly between its fixed ends.
proc pin_place {iterm} {
  set inst [$iterm getInst]
  set place [center $inst]
  if {[$inst getPlacementStatus] in {NONE UNPLACED} && ![dict exists $::seeds $inst]} {
    return {}
  }
  if {[dict exists $::seeds $inst]} {
    set place [dict get $::seeds $inst]
  }
  return $place
}

proc net_centre {net inst} {
  set xs {}
  set ys {}
  foreach other [$net getITerms] {
    if {[$other getInst] eq $inst} {
      continue
    }
    set place [pin_place $other]
    if {[llength $place]} {
      lappend xs [lindex $place 0]
      lappend ys [lindex $place 1]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

proc seed_of {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set centre [net_centre $net $inst]
    if {[llength $centre]} {
      lappend xs [lindex $centre 0]
      lappend ys [lindex $centre 1]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

set seeds {}
for {set round 0} {$round < 40} {incr round} {
  set next {}
  foreach inst $new_cells {
    set seed [seed_of $inst]
    if {[llength $seed]} {
      dict set next $inst $seed
    }
  }
  set seeds $next
}
set unplaced [lmap inst $new_cells {expr {[dict exists $seeds $inst] ? [continue] : $inst}}]
if {[llength $unplaced]} {
  stage_failed "[llength $unplaced] new cells have no placed neighbour"
}
dict for {inst seed} $seeds {
  $inst setLocation [expr {round([lindex $seed 0])}] [expr {round([lindex $seed 1])}]
  $inst setPlacementStatus PLACED
}

# Isolation of the start's nets
# A net of the start that the new cones read gets a buffer beside its
# driver, which then drives the new loads. The start's paths on that net
# see one buffer input more and none of the new wire, which in the trials
# cost the counters' own increments up to 85 ps where a start flop drove
# the answer multiplexer across the band.
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set shared {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && ![dict exists $new_names [[$driver getInst] getName]]} {
      dict set shared [$net getName] $net
    }
  }
}
set isolation_master [[ord::get_db] findMaster $eco_isolation_buffer]
set index 0
dict for {name net} $shared {
  set buffer [odb::dbInst_create $block $isolation_master ${eco_prefix}isolation_$index]
  set branch [odb::dbNet_create $block ${eco_prefix}isolation_net_$index]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation {*}[center [[driver_of $net] getInst]]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  incr index
}
global_connect
puts "eco place: $index start nets isolated"

# Legalization
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement -max_displacement $eco_max_displacement

# The start's repair cells do not all keep the padding, so the check takes
# overlaps and sites alone.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

foreach {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}

set units [$block getDbUnitsPerMicron]
foreach inst $new_cells {
  puts "placed [plain_name $inst] [[$inst getMaster] getName] [lmap value [center $inst] {format %.3f [expr {double($value) / $units}]}]"
}
puts "eco place: [llength $new_cells] new cells placed"

check_supply_pins
check_macros
save_stage place
