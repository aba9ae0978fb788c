# ECO scan and clock: new flops join the nearest clock leaf, scan_en leaf and chain

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage place
set block [ord::get_db_block]

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance {inst net} {
  lassign [center $inst] x y
  lassign [center [[driver_of $net] getInst]] net_x net_y
  expr {abs($x - $net_x) + abs($y - $net_y)}
}

# New flops
set new_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    lappend new_flops $inst
  }
}
if {![llength $new_flops]} {
  stage_failed "no new flops"
}

# Clock leaves
# A leaf qualifies when buffers alone lead from the clock port to it, so the
# flop runs free like the counters it sits with, and every load on it is a
# scan flop.
proc free_leaf {net} {
  global clock_port
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[plain_name $bterm] eq $clock_port} {
          return 1
        }
      }
      return 0
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set clock_leaves {}
set enable_leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_flops} {
    continue
  }
  dict set clock_leaves [[$inst findITerm CLK] getNet] 1
  dict set enable_leaves [[$inst findITerm SE] getNet] 1
}
set clock_leaves [lmap net [dict keys $clock_leaves] {expr {[free_leaf $net] ? $net : [continue]}}]
set enable_leaves [lmap net [dict keys $enable_leaves] {expr {[driver_of $net] ne "" ? $net : [continue]}}]

# Nearest net with room under the fanout limit, by the place of its driver
proc nearest_net {inst nets} {
  global eco_fanout_limit
  set best ""
  foreach net $nets {
    if {[sinks $net] >= $eco_fanout_limit} {
      continue
    }
    set length [distance $inst $net]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq ""} {
    stage_failed "no net with room for [plain_name $inst]"
  }
  return $best
}

# Hook-up
# Each new flop goes into its chain just ahead of the nearest flop on its
# clock leaf, so that the link stays inside the leaf.
set joined {}
foreach flop $new_flops {
  set clock [nearest_net $flop $clock_leaves]
  set enable [nearest_net $flop $enable_leaves]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $enable

  set next ""
  foreach iterm [$clock getITerms] {
    set other [$iterm getInst]
    if {$other eq $flop || ![$iterm isInputSignal]} {
      continue
    }
    lassign [center $flop] x y
    lassign [center $other] other_x other_y
    set length [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$next eq "" || $length < $next_length} {
      set next $other
      set next_length $length
    }
  }
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $link
  lappend joined [list [plain_name $flop] [$clock getName] [$enable getName] [plain_name $next]]
}

# Chains traced again from the scan inputs. The map is written once more
# after the last legalization of the ECO.
set chain_map $build_dir/scan_chains.map
set traced [write_eco_chain_map "eco/scan.tcl from $build_dir/place.odb"]

set report [open $build_dir/scan_joined.txt w]
puts $report "# flop clock_leaf scan_enable_net ahead_of; written by eco/scan.tcl"
foreach entry $joined {
  puts $report [join $entry " "]
}
close $report
puts "eco scan: [llength $new_flops] flops joined, chains hold $traced flops"

check_supply_pins
save_stage scan
