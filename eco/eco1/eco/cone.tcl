# ECO cones: the new RTL's gates into the routed database, dead gates out

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $eco_start
source $eco_edits

set block [ord::get_db_block]
set db [ord::get_db]

# Start cells, which the later steps keep as they are
set start_list [open $build_dir/start_cells.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $start_list [$inst getName]
  }
}
close $start_list
write_connections $build_dir/start_connections.txt

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    stage_failed "no instance $name in the database"
  }
  return $inst
}

# Nets of the edit lists
# A port that feeds a single input buffer is taken after the buffer.
set new_nets {}
proc eco_net {token} {
  global block new_nets
  lassign $token kind name pin
  switch -- $kind {
    net {
      if {![dict exists $new_nets $name]} {
        if {[$block findNet $name] ne "NULL"} {
          stage_failed "net $name is already in the database"
        }
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    pin {
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stage_failed "no net on $name/$pin"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm [escaped $name]]
      if {$bterm eq "NULL"} {
        stage_failed "no port $name"
      }
      set net [$bterm getNet]
      set sinks [$net getITerms]
      if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
  stage_failed "unknown net token $token"
}

# New cells
# Added registers come as their scan twins. SE and SI are joined with the
# chains after placement.
set added {}
foreach entry $eco_cells {
  lassign $entry name master
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> kind flavour] && [dict exists $scan_twins $kind]} {
    set master [dict get $scan_twins $kind]$flavour
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    stage_failed "no master $master"
  }
  if {[$block findInst [escaped $name]] ne "NULL"} {
    stage_failed "instance $name is already in the database"
  }
  lappend added [odb::dbInst_create $block $cell [escaped $name]]
}
foreach entry $eco_pins {
  lassign $entry name pin token
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    stage_failed "no pin $pin on $name"
  }
  $iterm connect [eco_net $token]
}

# Changed registers take their new data cone
set loose {}
foreach entry $eco_targets {
  lassign $entry name pin token
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $token]
  lappend loose [$old getName]
}

# Dead gates
# Starting from the nets that the changed registers let go, every gate whose
# outputs drive nothing goes, and the nets that fed it are looked at again.
# Registers, clock gates and macros stay.
proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
while {[llength $loose]} {
  set net [$block findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$net eq "NULL" || [sinks $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG)} $master] || [[$inst getMaster] isBlock]} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sinks [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
        lappend loose [$input getName]
      }
    }
    lappend removed [list [plain_name $inst] $master]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Every new net needs a driver and a load
foreach {name net} $new_nets {
  if {[driver_of $net] eq "" || [sinks $net] == 0} {
    stage_failed "new net $name has no driver or no load"
  }
}

set report [open $build_dir/cone_cells.txt w]
puts $report "# Cells of the ECO cone step; written by eco/cone.tcl"
foreach inst $added {
  puts $report "added [plain_name $inst] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $report "removed [lindex $entry 0] [lindex $entry 1]"
}
close $report
puts "eco cone: [llength $added] cells added, [llength $removed] removed, [dict size $new_nets] new nets"

global_connect
save_stage cone
