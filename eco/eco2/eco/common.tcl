# Procedures shared by the ECO steps

# Timing repair splits some scan links into inverter pairs, so a link is
# followed through inverters as well as buffers and delay cells.
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# SI pins on a net, seen through repeaters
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

# Every scan flop must sit in exactly one chain, and the flow's map writer
# is written from the chains as traced.
proc write_eco_chain_map {origin} {
  global scan_chains scan_in_port
  set block [ord::get_db_block]
  set chains {}
  set traced 0
  for {set index 0} {$index < $scan_chains} {incr index} {
    set members {}
    set seen {}
    set net [[$block findBTerm $scan_in_port\[$index\]] getNet]
    while {[llength [set loads [scan_loads $net]]] == 1} {
      set flop [[lindex $loads 0] getInst]
      if {[dict exists $seen $flop]} {
        stage_failed "chain $index loops at [plain_name $flop]"
      }
      dict set seen $flop 1
      lappend members $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {[llength $loads] > 1 || [llength $members] == 0} {
      stage_failed "chain $index can not be traced from $scan_in_port\[$index\]"
    }
    lappend chains [list $index $members]
    incr traced [llength $members]
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$traced != $flops} {
    stage_failed "the chains hold $traced of $flops scan flops"
  }
  write_chain_map $chains $origin
  return $traced
}
